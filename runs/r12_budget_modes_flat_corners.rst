Partition budgets by mode, and flat timing by corner
===================================================

Two faults in release 1.0's checks were found by reading them. Neither changes
release 1.0's layouts.

Partition port budgets in shift
-------------------------------

The partition's ``[[timing.port]]`` entries named no modes, so the functional
budgets bound the scan ports in shift as well, and the partition's shift
constraints applied 482 ps to them. The tester gives 470 ps at the block's pins
(Integration notes, Port budgets), and the top's scan route and the offset
between the levels come on top of that, so 482 ps held the partition to less
than the tester's budget.

The budgets now name their modes. Headers and the boundary buses keep their
functional budgets in shift, as the block does. The scan ports in shift take
the tester's 470 ps, plus the top's route between the block's pins and the
partition, plus the 25 ps offset between the levels (Design specification,
Timing budgets). The top's route was measured on release 1.0's top at SS in
shift, with derates: 123 to 406 ps into ``scan_in`` (worst into
``u_pipe1/scan_in[5]``) and 158 to 423 ps out of ``scan_out``. The same
measurement gives 28 to 44 ps for the header pins, inside the 60 ps that the
specification allows the top there. The budgets are therefore 901 ps in and
918 ps out, and ``constraints/eic_pipe_shift.sdc`` applies them. The flow's
constraints are unchanged, so release 1.0's database is too.

.. list-table::
   :header-rows: 1

   * - Partition, release 1.0's layout
     - Before
     - Budgets with modes only
     - Budgets and shift constraints
   * - ``sdc`` input and output delay, shift
     - pass
     - fail: ``scan_in[0]`` [0, 0.482], max at least 0.901
     - pass
   * - setup, shift, SS
     - +9.091 ns
     - +9.091 ns
     - +8.850 ns (``scan_in[0]`` to an SI pin)
   * - output setup, shift, SS
     - +9.158 ns
     - +9.158 ns
     - +8.789 ns (to ``scan_out[6]``)
   * - setup func SS, hold func and shift FF
     - +32.1 ps, +13.0 ps
     - unchanged
     - unchanged

Flat timing at the fast corner
------------------------------

``make flat_timing`` loaded both corners into one session. The fast library's
XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 carry, for each input, an unconditional
timing group beside the two conditional ones (``when "!B"`` and ``when "B"``)
that both libraries have. With both corners loaded the timer keeps the slow
library's set of arcs and passes the fast library's extra group by, with a
warning for the A pin only. A report through ``u_pipe0/_13738_`` (XOR2x1) at FF
showed the conditional arc timed with the fast table (7.4757 ps, 7.4758 ps by
hand from the FF table, against about 13.2 ps from the SS one). A hold path
through the same cell read 13.828 ps for A rise to Y rise in the two-corner
session and 8.879 ps with the fast corner alone, so hold through these cells was
read a few picoseconds optimistic. The session also took the port budgets'
reference pins for the slow corner at both corners: one output budget at FF was
counted from a pin 7.3 ps away from the fast corner's own.

The check now times each corner in a session of its own. Each session writes
the arcs of every cell in use (3,194 at each corner), and the fast session
compares its list with the slow one's both ways and fails on any arc that one
corner's library lacks. On a copy of the fast library with XOR2x1's A-to-Y
groups removed, the old check printed ``PASS flat_timing`` and the new one::

   FAIL flat_timing ff: ff library lacks XOR2x1_ASAP7_75t_R A to Y fall to rise (combinational, 4 instances), which ss has; ...

.. list-table::
   :header-rows: 1

   * - Flat figure, release 1.0
     - One session
     - A session a corner
   * - setup func SS, shift SS
     - +27.5 ps, +635.6 ps
     - +27.5 ps, +635.6 ps
   * - hold func FF, shift FF
     - +12.4 ps, +10.5 ps
     - +12.4 ps, +10.5 ps
   * - setup func FF
     - +275.3 ps
     - +282.6 ps
   * - run time
     - 11 s
     - 15 to 17 s

The worst hold paths do not pass through those cells, so the flat figures did
not change. The layout flow still repairs both corners in one session, so its
own hold through those cells stays a few picoseconds optimistic; the sign-off
times each corner alone, and the partition's hold at FF there is +13.0 ps. The
flow's CI check filters the timer's warning for those four cells only.
