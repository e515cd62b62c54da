Top sign-off
============

The top was taken from placement through its clock trees, routing on M1-M7,
fill and a GDS with the partitions merged, on the partition's final views. Its
whole sign-off run (``signoff run signoff/eic_top.toml``) took about 20 minutes
a run and was repeated as the layout changed.

The runs before the last found these, now mended:

.. code-block:: text

   FAIL  ir     drop/VDD: 3.0883 % (at most 2), 21.6 mV at u_pipe1
   FAIL  drc    rule/V7.M7.EN.1: 39 markers at y 276.25 in eic_top

The first IR run carried the four partitions' own power (30.3 mW each, from
their sign-off run) over their supply pins, so the top's grid, with M7 as
minimum-width wires on free tracks, had to carry most of the block's current.
The grid was strengthened and the drop fell to 1.36%. The DRC markers were M7
vias at the north die edge without enough M7 enclosure, mended in the top's
power grid script.

The last run failed three checks:

.. code-block:: text

   FAIL  crossings  unlisted/func: 32 crossings with no [[crossing]] entry:
                    scan_in[31] (asynchronous) to u_pipe3.scan_in[7] (clk_core)
   FAIL  slack      min_period/func/SS: -0.004248 ns (at least 0), u_pipe0/clk_core;
                    4 of 4 endpoints miss
   ERROR record     runs/signoff.csv has no row for eic_top

The scan inputs pass straight from the top's pins to the partitions and are
read only by scan flops, so they are listed as a static crossing. The last
whole run, made with ``--record`` at commit 6dd5e6a plus that entry, passed 28
checks and left slack open on the pending list. The partition's Liberty view gives its clock
pin a minimum period of 945.3 ps. The layout tool's own report on the same
partition database and constraints gives a minimum period of 897.7 ps, the
partition's sign-off passes setup with +46.8 ps, and flat timing of the block
passes with +39.5 ps, so the view's figure is not the partition's. It stands in
signoff/pending until it is explained.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS
     - +39.2 ps
   * - Hold slack at FF
     - +11.9 ps
   * - Clock skew, top registers
     - 45.7 ps
   * - Clock latency at SS
     - 417 ps
   * - Clock slew at TT
     - 37.0 ps
   * - IR drop
     - 1.36% (limit 2%)
   * - Power at TT
     - 155.1 mW, of which 147.3 mW is SRAMs and partitions
   * - Router violations, DRC
     - 0, 0
   * - Coverage
     - 100% of lines, 99.1% of branches
   * - Mutants caught
     - 29 of 30, 16 of 20

Not judged well enough: the top's IR drop is fed over all 21 M9 strap pins of
each supply, not at points under an assumed bump pitch as the specification
plans, so 1.36% is optimistic.
