Release 1.2 sources, and release 1.1 rebuilt from its commit
===========================================================

Release 1.2 carries release 1.1's Ingress_E-CID rule in the RTL itself. The
rule came from the ECO patch of release 1.1 unchanged, and the bench, its
package, the reference model and the tag sequences are the locked copies,
which are release 1.0's files with release 1.1's bench patch applied.

Sources
-------

``rtl/`` was compared with the patched copy that release 1.1's closing build
made (``build/eco/source/tree/rtl``) by ``diff -r``: no file differs. The bench
files equal the locked ones, and ``signoff lock`` passes (3 of 3 items). Both
benches keep release 1.1's twelve runs, ``+test=ingress_ecid +seed=14`` in the
place of the third random seed. The fault that removes the rule
(``tests/cases/ingress_ecid_ignored.patch``) is now the partition's own
``[[fault]]``.

.. list-table::
   :header-rows: 1

   * - Partition synthesis
     - Release 1.0
     - Release 1.2
   * - cells
     - 8,815
     - 8,914
   * - registers
     - 2,637
     - 2,642
   * - cell area
     - 3,840.5 um2
     - 3,847.1 um2

The five new registers are the Ingress_E-CID flags. The top's own logic is
unchanged at 10,400 cells.

First sign-off of the partition
-------------------------------

The first full sign-off of the partition, with release 1.0's flow, failed on
one goal:

.. code-block:: text

   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 6620.5 (at most 6607)
   PASS  faults       1 of 1 items passed
   SIGNOFF FAIL eic_pipe (not signed off): 29 passed; failed: goals

The floorplan sized the core from each netlist's area, so the 99 new cells
widened the die by two sites to 51.084 um. The outline is fixed at RTL freeze,
so the floorplan now takes the frozen core (48.816 x 125.280 um) from the
settings and only reports the utilization that the netlist gives it (52.0%).
The other 29 checks passed, among them bench (15 of 15), gatesim, equiv, rtl
and mutants, with the three survivors that release 1.0 listed (bit 24 of a
drop counter, a counter index reloaded while idle, a command taken during the
reset sweep).

Release 1.1 from its commit
---------------------------

Release 1.1 was rebuilt as a new user would: a fresh clone, ``git checkout
8cd5156``, an empty ``HOME``, a bare environment (``env -i`` with ``PATH``
only) and no build folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make route-eco`` (through the partition's routed database)
     - 55 s
     - exit 0; ``6_final.def`` and ``6_eco.def`` equal the closing build's byte for byte
   * - ``make eco`` (both levels to GDS and views)
     - 3 min 14 s
     - exit 0; the top's ``6_eco.def`` and ``6_eco.gds`` equal the closing build's byte for byte, and the partition's GDS equals it record for record but for its time stamps

The sign-off of the rebuilt release was not run again.

The ECO flow
------------

The ECO flow now takes its change folder and its start databases as settings
(``make eco ECO_CHANGE=NAME``, ``ECO_START``, ``ECO_TOP_START``), and the
edits that release 1.1 wrote into ``flow/eco.tcl`` for the ingress check
belong to a change folder of their own (``edits.tcl``). To try it, release
1.1's change was made again in a scratch checkout: a change folder with those
edits and no patch, since ``rtl/`` now carries the rule, and release 1.0's
routed partition (release 1.1's closing build) as ``ECO_START``. ``make
route-eco`` took 7 s, found the same 5 registers, 35 cone cells and 85
boundary nets, added 44 cells, and wrote a ``6_eco.def`` equal to release 1.1's
byte for byte. The ECO was not run on release 1.2's own database, which has no
change to take yet. Without a change folder ``make eco`` stops with "eco: name
a change folder under eco/, as make eco ECO_CHANGE=NAME".
