# the derivative for a slot of 300 x 216 um (Design specification, Release 2.3)
LEVEL_SUFFIX = _wide
RELEASE = 2.3

# partition: 1,186 sites by 352 rows, a die of 66.204 x 99.36 um, within the locked 6,607 um2, with
# the context column standing 1.08 um from the back of the first counter column
CORE_SIZE = 64.044 95.04
PIPE_AREA_LIMIT = 6607
COLUMN_GAP = 1.08

# M5 strap pairs every 5.4 um from x 1.2 um: one at the west core edge beside the header's hold cells,
# two in the counter channel (49.8 and 55.2 um, 0.8 um or more clear of the memories' halos, where the
# grid keeps them), and one in every other row segment. With one pair in the channel its rows' far ends
# dropped 1.40% of VDD at full load, and with the first pair 5.3 um in the header's hold cells 0.86%.
M5_STRAP_OFFSET = 0.12

# block: 800 rows high and 292.896 um wide, the widest four-site step under the locked 63,305 um2, with
# the partitions 5.760 um above the south edge, 6.048 um apart and 5.472 um below the north edge, and
# a 6.084 um channel at the east edge; the copy row stands 10.944 um above the south edge, below the
# response memory 8.864 um under the north edge
TOP_DIE = 292.896 216.0
TOP_PIPE_ORIGINS = 5.760 220.608 5.760 111.168
TOP_SLOT = 300 216 63305
ATTRIBUTE_ROW_Y = 10.944

# The partitions' clock branch runs about 150 um across the die, so its wire delay scales less between
# the corners than the spine's tree. Buffers every 20 um and an aim 20 ps early at SS bring the
# partitions within +1 to +3 ps of the spine at FF, where the header inputs' hold pays for a late
# partition one for one (an even split left them 11 to 15 ps late there), and 22 to 23 ps early at SS.
PARTITION_TREE_ARGS = -distance_between_buffers 20
PARTITION_SLOW_LEAD = -20

# the flow's constraints, with the descriptor outputs held 45 ps tighter for the partitions' lead
TOP_SDC = constraints/eic_top_wide_flow.sdc

# records of the derivative's abstracts and top pins, for the releases that follow it
ABSTRACTS_LIST = checks/abstracts_release_2_3.txt
TOP_PINS_LIST = checks/top_pins_release_2_3.txt
