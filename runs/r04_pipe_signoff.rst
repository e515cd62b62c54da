Partition sign-off
==================

The partition was taken from placement through the clock tree, routing on
M1-M6, fill and GDS, and its hand-off views were written. Its whole sign-off
run (``signoff run signoff/eic_pipe.toml``, 6.5 minutes) ended in SIGNOFF
PASS with 27 checks passed and frozen, antenna, rebuilt, levels, goals and
faults not applicable.

A first whole run failed two checks:

.. code-block:: text

   FAIL  routing   rules/Metal_Spacing/M4: 1 ... _02638_ and
                   inst:u_context.g_bank[1].u_ram.u_macro at 16.158 85.464 um
   FAIL  ir        VDD 1.175%, VSS 1.185% (limit 1.0), worst at u_counter.g_bank[1]

The two context banks were stacked flush, which put the upper bank's lowest
pin 0.048 um from the lower bank's M4 obstruction, where wide metal needs
0.072 um. The lower bank now stands two M4 pitches lower. Each inner counter
bank was fed by one VDD and one VSS M5 stripe, because the stripe pitch was
5.4 um over an 8.36 um SRAM. M5 stripes at 1.08 um now run over every SRAM.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Passing run
   * - Setup slack at SS (ps)
     - +34.5
     - +46.8
   * - Hold slack at FF (ps)
     - +13.3
     - +13.0
   * - Router violations
     - 1
     - 0
   * - IR drop (%)
     - 1.18
     - 0.33
   * - Clock skew (ps)
     - 27.5
     - 19.0
   * - Clock slew at TT (ps)
     - 31.9
     - 34.1
   * - Cell area (um2)
     - 1,906.6
     - 1,908.9

Other figures of the passing run: clock latency 238 ps at SS, 168 ps at TT and
129 ps at FF; port skew 14.8 ps; power 30.3 mW at TT on the workload window, of
which 25.4 mW is the SRAMs' assumed power; 13,338 placed cells besides taps and
fill; coverage 100% of lines and branches; mutants 28 of 30 and 18 of 20.

The SRAM views are typical only and their power is assumed, so the IR drop and
the SRAM timing are estimates. The clock tree put the head gate beside the
clock pin, where timing repair had pulled it 36 um away, and its enable check
became the worst path. About 1,900 of the 2,516 hold cells sit on input-port
paths, because the budgets give the ports a minimum input delay of 0.
