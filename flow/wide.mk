# the derivative for a slot of 300 x 216 um (Design specification, Release 2.3)
LEVEL_SUFFIX = _wide
RELEASE = 2.3

# partition: 1,186 sites by 352 rows, a die of 66.204 x 99.36 um, within the locked 6,607 um2, with
# the context column standing 1.08 um from the back of the first counter column
CORE_SIZE = 64.044 95.04
PIPE_AREA_LIMIT = 6607
COLUMN_GAP = 1.08

# block: 800 rows high and 292.896 um wide, the widest four-site step under the locked 63,305 um2, with
# the partitions 5.760 um above the south edge, 6.048 um apart and 5.472 um below the north edge, and
# a 6.084 um channel at the east edge; the copy row stands 10.944 um above the south edge, below the
# response memory 8.864 um under the north edge
TOP_DIE = 292.896 216.0
TOP_PIPE_ORIGINS = 5.760 220.608 5.760 111.168
TOP_SLOT = 300 216 63305
ATTRIBUTE_ROW_Y = 10.944
