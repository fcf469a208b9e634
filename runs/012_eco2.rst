ECO 2
=====

ECO 2 changes release 1.1 (commit a32820b, sign-off run G) into release 1.2 in the
metal layers alone. After it ``irq`` is high while ``results_ready`` or any ``ERRORS``
bit is set (specification, Interrupt). The RTL, model and bench changes are the two
patches in ``eco/eco2``, which ``make eco2-source`` applies on top of ECO 1's to a copy
under ``build/eco2/src``. The layout change is ``eco/eco2/eco.tcl`` with
``scripts/eco_splice.py`` and ``eco/eco2/check.tcl``, one stage (``make eco2``) that
reads release 1.1's final database and writes its own.

The change
----------

In the RTL, ``reg_file`` gives ``error_pending = |errors`` and ``xpdr_core`` drives
``irq = results_ready || error_pending``. In the layout the OR is built from six gates
of two spare sets that ECO 1 placed, and no cell is added, removed, resized or moved
(specification, Spare cells):

==============  =============================  ======================================  ============
gate            inputs                         output net                              function
==============  =============================  ======================================  ============
spare_34 NOR2   ``errors[0]``, ``errors[1]``   ``eco2_n01``                            neither set
spare_34 AOI21  ``errors[2]`` twice, ``[3]``   ``eco2_n23``                            neither set
spare_34 NAND2  n01, n23                       ``eco2_d``                              bits 0 to 3
spare_34 INV    d                              ``eco2_dn``                             none of them
spare_35 NOR2   ``errors[4]``, ``net14285``    ``eco2_c``                              neither set
spare_35 NAND2  dn, c                          ``eco2_irq``, into ``rebuffer1195/A``   ``irq``
==============  =============================  ======================================  ============

The script finds each object by name and checks it. It walks back from the ``irq``
pad: release 1.1 drives it from the ``results_ready`` flop through a ``buf_4``
(``rebuffer14971``) onto ``net14285``, which also feeds the ``STATUS`` read mux and a
scan-data pin, and then through four inverters that serve the pad alone. The OR goes
in front of the first of those inverters, so the other loads keep ``results_ready``;
the script stops if the chain holds another cell kind or an odd number of inverters
after the join. A first trial joined in front of the buffer, which would have put
``irq`` on the ``STATUS`` bit; the rule now takes the last chain cell, seen from the
pad, whose input net has other loads. The sets are picked by summed distance:

* first set, to the flops of ``ERRORS`` bits 0 to 3: ``spare_34`` 500.7 um,
  ``spare_35`` 766.0 um, ``spare_02`` 907.1 um;
* second set, to bit 4's flop, the buffer, the join pin and the first set:
  ``spare_35`` 893.3 um, ``spare_02`` 931.7 um, ``spare_36`` 1,770.6 um.

Each source enters one gate, and no MUX2 is used, so a source that changes alone can't
glitch ``irq`` (design review, ECO 2, R8). The unused gates of both sets stay on their
tie nets, and the other 38 sets are whole.

Routing on Metal1 to Metal4
---------------------------

Five trials on run G's build set the method, judged on the DEF against release 1.1's:

================================================  ===================================================
trial                                             result
================================================  ===================================================
incremental route, changed nets limited to        15 nets changed, but ``errors[4]`` was routed anew
Metal2 to Metal4                                  and lost its Metal5 wire and both Via4 cuts
limit on new and rerouted nets only               the branches of ``errors[3]`` and ``errors[4]``
                                                  went up to Metal5
signal layers Metal2 to Metal4 for the session    5,336 nets with wire on Metal5 routed anew, 26,400
                                                  violations after 4 rounds
old wire held as fixed shapes, pins connected     the router found no way into 10 pins under the
                                                  held metal and stopped
old wire held, pins lifted, tap on a wire piece   18 faults after the splice: ``errors[3]``'s branch
                                                  joined a pin patch only, ``errors[1]``'s overlapped
                                                  its old wire on one track
================================================  ===================================================

The stage now does this. Each ``ERRORS`` net keeps its wire and gains a branch; its
wire is held as fixed shapes of its own net, its old pins are lifted for the route, and
a block pin on the via of that wire nearest the new gate input is the branch's target.
``net14285`` (which loses the chain and gains the NOR input) and the two tie nets are
routed anew with the six new nets, all limited to Metal2 to Metal4. The scratch route
leaves 43 markers, all between held metal and the lifted pins that it can't see as one
net. The splice then puts the routes into release 1.1's DEF: each branch net keeps its
old pins and pieces and gains its branch, a branch piece that lies inside an old one on
the same track is left out, and the taps and held copies are dropped. It checks that
the cells, pins, special nets and every piece on Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 equal the start's (``make eco2-splice-case`` moves one Metal5
wire and sees it rejected). The last session reads the spliced DEF and finds 0 router
violations, 0 opens or dead ends and 0 antenna faults.

================  ================================  ==================================
net               tap                               from the new pin
================  ================================  ==================================
``errors[0]``     Via1 to Metal2, (1616.6, 742.1)   91.3 um, spare_34 NOR2 A
``errors[1]``     Via1 to Metal2, (1547.5, 725.1)   42.1 um, spare_34 NOR2 B
``errors[2]``     Via2 to Metal3, (1594.1, 719.9)   78.3 um, spare_34 AOI21 A1
``errors[3]``     Via2 to Metal3, (1655.0, 704.8)   152.2 um, spare_34 AOI21 B1
``errors[4]``     Via1 to Metal2, (1643.2, 734.2)   153.8 um, spare_35 NOR2 A
================  ================================  ==================================

Routing pieces added and removed by layer (``eco2_splice.txt``), 15 nets rerouted: the
14 of the plan and one neighbour, ``_000095_``, which the router moved on Metal2 and
Metal3::

    Metal2     53    34          Via1     19    13
    Metal3     63    16          Via2     33    20
    Metal4     15     1          Via3     20     2
    Metal5      0     0  held    Via4      0     0  held
    TopMetal1   0     0  held    TopVia1   0     0  held
    TopMetal2   0     0  held    TopVia2   0     0  held

Metal fill is drawn per layer from that layer's shapes, so Metal5 and the top metals
get the same fill; the sign-off's ``frozen`` compares the held layers, fill included.

Release 1.1 rebuilt
-------------------

Release 1.1's layout scripts stay as they were. ``make eco1-finish`` gave the same
final DEF and GDS (header dates zeroed) at commit a32820b (run G), at commit 27ed2f5
(a clean checkout built for this check, after the constraints' comments changed) and
at commit e10c36c (run H), and release 1.0's three files equalled commit 7bb8edf's at
each. ``make eco2-checksums`` holds later checkouts to ``eco/eco2/release11.sha256``,
and its bad case puts ECO 2's final DEF in release 1.1's place and is rejected:

========================================  ==================================================================
file                                      SHA-256 at a32820b, 27ed2f5 and e10c36c
========================================  ==================================================================
``final/xpdr_chip.def``                   ``029d704401ad0548f0629219f1c354076570958fbd1e2d56f987d96e8eed50b1``
``final/xpdr_chip.gds``, dates zeroed     ``435a1cfca2847e08ab54fb3d1304ca04337c4b0a916bbbcbc0e301c1a04301da``
========================================  ==================================================================

ECO 2's own final DEF is ``6f33ee47...`` and its GDS ``df1d3691...`` (dates zeroed),
the same in run H and in the trial build that the stricter antenna deck read.

Timing of irq
-------------

The bound on ``irq`` is 8 ns from the source flop's clock pin, with hold false-pathed.
Before the change (release 1.1, sign-off parasitics) and after it (router's
extraction, in ``make eco2``):

==================================  ===========  ===========
path to ``irq``, latest arrival     slow corner  fast corner
==================================  ===========  ===========
release 1.1, ``results_ready``      5.905 ns     2.508 ns
ECO 2, ``results_ready``            6.173 ns     2.642 ns
ECO 2, ``errors[0]``                6.320 ns     2.696 ns
ECO 2, ``errors[1]``                6.273 ns     2.676 ns
ECO 2, ``errors[2]``                6.493 ns     2.773 ns
ECO 2, ``errors[3]``                6.426 ns     2.727 ns
ECO 2, ``errors[4]``                6.323 ns     2.700 ns
spread of the six sources           0.320 ns     0.131 ns
==================================  ===========  ===========

The worst ``irq`` slack is +1.507 ns at the slow corner (+2.095 in release 1.1) and
+5.227 ns at the fast one. A low pulse when one source clears as another sets lasts
about the difference of the two sources' arrivals, which by these latest arrivals is at
most 0.32 ns at the slow corner before the pad. The earliest arrivals were not
reported, because hold is false-pathed on ``irq``.

Bench, mutants and coverage
---------------------------

The patched bench has the new run ``irq_sources`` in place of ``epoch_hold``, since
the sign-off takes at most twelve runs. It drives each case from the pins, samples the
``irq`` pin at every falling ``clk`` edge and compares it with the patched model in
every cycle of its internal-epoch sections (274,152 cycles, none missed on the patched
RTL), and checks every ``STATUS`` and ``ERRORS`` read at its exact cycle. It covers
each ``ERRORS`` bit alone and with ``results_ready``, both clear orders, ``IRQ_CLEAR``
in, one cycle before and one cycle after ``pass_done``, a W1C on a held epoch, the chip
reset, each soft reset with and without a bit set, MBIST, and the epoch cases that
ECO 1's bench left out (design review, ECO 2). It then runs ECO 1's epoch-hold
sequence. ``adc_overflow`` is reached only together with ``dac_underflow``, which is
then cleared, because the DAC FIFO runs dry first; this is listed as a miss of the
bench with that cause.

On release 1.1's RTL with the patched bench and model (``make eco2-bench-case``, also in
CI) it fails as it must, on ``irq_sources`` alone::

    FAIL  bench        16 of 17 items passed, 104 s
          fail run/test=irq_sources: BENCH FAIL [298400000] irq in cycle 34289: pin 0,
               model 1 (results_ready 0, ERRORS 0x04) in cand_write_refused alone

With the model set to release 1.1 (``+release=1.1``) the same run passes there. Five
faults put by hand into copies of the RTL (a W1C that wins over a bit set in its
cycle, an ``IRQ_CLEAR`` that wins over ``pass_done``, an MBIST release one cycle short,
a measurement reset one cycle late, a link that takes its first sample one cycle late)
were each caught at the case meant for it; the copies are not kept.

On the patched RTL: coverage 99.62% of lines and 99.12% of branches, and mutants 29 of
30 and 18 of 20 with the same three survivors as release 1.1 (the scan-tail tie at
the DAC mux, the loop unit's age guard, the pass flag in the capture condition). The
one drawn mutant in the new OR (``results_ready`` inverted) was killed. The twelve runs
take 43 to 48 s together, over the 40 s after which the sign-off notes that gatesim and
mutants slow down.

Antennas into the SRAMs
-----------------------

The stricter copy of the kit's antenna deck that the sign-off command's closing notes
give (a diode counts only on the layers that already join it) was run, at 4 threads
each and side by side, on the GDS of both ECOs: release 1.1's (``435a1cfc...``, run G's
build) and ECO 2's (``df1d3691...``, the trial build, equal to run H's). Each took 68
minutes and gave no marker under Ant.a to Ant.i (31 rule categories, 0 items). Release
1.0's GDS had none in the closure record.

Equivalence
-----------

The equivalence tool proves ECO 2's final netlist equal to the patched RTL (``make
eco2-equiv``: EQUIVALENT, scan held off, 6 macros compared at their pins, 42 s). Against
release 1.1's RTL the same job fails, on ``irq``, with ``spare_35_nand2_2`` first among
the suspects (``make eco2-equiv-case``, 14 s, run on a build equal to run H's and added
to ``make signoff`` after it). The sign-off's ``equiv``, with ``files.synth`` the
patched RTL's own synthesis (``make eco2-synth``), and its ``rtl`` check pass in run H.

Whole sign-off, run H
---------------------

Run H is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit e10c36c
in a folder beside the project's own, so that the lock was compared in the same run,
with its build folder under ``/var/cache`` and 4 layout threads. It rebuilt release 1.0
from RTL to GDS, ECO 1 and ECO 2 with their views and synthesis (21:40 to 22:07), ran the
three configurations side by side on five cores each (22:07 to 00:18), and then the
project's scripts (to 00:23), 2 hours 44 minutes in all. DRC was the long pole, 7,683 s
for ECO 2. At their DRC peak the three runs needed more than the machine's 47 GB: free
memory fell to 83 MB at 22:48, so 24 GB of swap were added at 22:38 and 32 GB more at
23:11, and up to 16.5 GB of it was used. All three wrote their figures to
``runs/signoff.csv``, and ECO 2's rows are new. The verdicts::

    SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical;
                 not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_eco1 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_eco2 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record

Release 1.0's and release 1.1's configurations gave run G's figures to the last digit.
ECO 2's configuration::

    PASS  lock         2 of 2      PASS  slack        60 of 60
    PASS  design       14 of 14    PASS  corners      15 of 15
    PASS  size         2 of 2      PASS  macros       17 of 17
    PASS  placement    3 of 3      PASS  coverage     3 of 3
    PASS  structure    6 of 6      PASS  clocks       27 of 27
    PASS  grid         11 of 11    PASS  exceptions   3 of 3
    PASS  antenna      1 of 1      PASS  constrained  26 of 26
    PASS  bench        17 of 17    PASS  sdc          31 of 31
    PASS  crossings    14 of 14    PASS  frozen       13 of 13
    PASS  parasitics   3 of 3      PASS  gatesim      24 of 24
    PASS  equiv        6 of 6      PASS  mutants      2 of 2
    OPEN  electrical   19 of 28    PASS  power        5 of 5
    PASS  routing      6 of 6      PASS  ir           2 of 2
    PASS  rtl          7 of 7      PASS  lvs          25 of 25
    PASS  drc          3 of 3      PASS  goals        9 of 9

``frozen`` passed every item it keeps, 0 changes each: ports, pins, pin order,
outline, placement, base layers, clock tree, and the layers Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Its figures are ``cells_added=0``,
``cells_removed=0``, ``cells_resized=0``, ``cells_moved=0`` and ``nets_rerouted=15``,
and the goals on them (0, 0, 0, 0 and 20) passed. The nine capacitance items are the
only ones open, and in each ``u_pad_spi_miso/pad`` is the only pin over its limit::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

The header's note that ``tool:`` rows be tried again was followed: signoff 1.6d still
counts the pad's listed 0.25 pF on top of tables that hold it, in all three
configurations, so the rows stay.

The sign-off's ``irq`` paths, on its own extraction of ECO 2's layout, against the
8 ns bound (in func and shift alike):

=======================  ==============  ==============
corner                   release 1.1     release 1.2
=======================  ==============  ==============
slow, 1.08 V, 125 C      +2.097 ns       +1.367 ns
fast, 1.32 V, -40 C      +5.492 ns       +5.238 ns
=======================  ==============  ==============

The worst path starts at ``errors[2]`` in both corners. The chip's worst setup is
+0.585 ns (``host_addr[3]`` into ``host_rdata[21]`` in the register file, +0.590 ns in
release 1.1 on the same read mux), about 5 ps lost to the new wires beside it, and its
worst hold +0.070 ns (``adc_q[8]`` in shift), as before.

The project's scripts then ran on each layout and all passed. On ECO 2's final netlist:
``make scan-sim`` passed all 20 chains, ``make xcheck`` 7 of 7 on the patched RTL and on
the netlist with ``irq`` among the outputs never unknown after reset, and ``make
xcheck-case`` was rejected on that netlist (``errors[4]``'s reset tied off makes ``irq``
unknown). The gate-level runs ``mbist`` and ``mbist_faults`` passed from three random
start states and all ones, and ``irq_sources`` with them (gatesim 24 of 24). ``make
ir-report`` on ECO 2's drop files::

    PASS VDD worst drop at 1.25 x load: 0.290% (3.48 mV), limit 2.0%
    PASS VDD worst clock cell at 1.25 x load: 0.290% (clkbuf_0_clk_trunk_014717), limit 1.5%, 2107 clock cells
    PASS VSS worst drop at 1.25 x load: 0.250% (3.00 mV), limit 2.0%
    PASS VSS worst clock cell at 1.25 x load: 0.250% (clk_trunk_015536), limit 1.5%, 2107 clock cells

The closure report passed on all three, and on ECO 2 gives the ``irq`` path from
``errors[2]`` as shift mode's worst setup path (+1.319 ns on its bound). ``make
eco1-equiv`` and ``eco2-equiv`` proved both ECO netlists equal to their RTL, the
checksums of releases 1.0 and 1.1 held, and every bad case was rejected. ``make
handoff`` on run H's build then gathered release 1.2's 35 files.

Before and after
----------------

=====================================  ==================  ==================
figure                                 run G, ECO 1        run H, ECO 2
=====================================  ==================  ==================
setup slack, worst mode (slow)         +0.590 ns           +0.585 ns
hold slack, worst mode (fast)          +0.070 ns           +0.070 ns
``irq`` slack, slow / fast             +2.097 / +5.492 ns  +1.367 / +5.238 ns
power on the virus workload            34.881 mW           34.882 mW
IR drop, measured power (VDD)          0.232%              0.232%
IR drop at 1.25 times, VDD / VSS       0.290% / 0.250%     0.290% / 0.250%
worst clock-cell drop at 1.25 times    0.290%              0.290%
DRC (863 rules and density)            0 markers           0 markers
LVS                                    25 of 25            25 of 25
placed cells, frozen figures           70,239              70,239, none changed
cells synthesized                      55,890              56,005
wire length                            5,303,868 um        5,305,096 um
nets rerouted by the ECO               182                 15
bench, gatesim                         17 of 17, 24 of 24  17 of 17, 24 of 24
coverage, lines / branches             99.6% / 99.1%       99.6% / 99.1%
rtl compare points on random cycles    348                 347
=====================================  ==================  ==================

Release run
-----------

``signoff run signoff/xpdr_eco2.toml --release -j 5`` ran once on run H's build, from a
clean checkout of commit dbd4c71 beside the project (release 1.2's final DEF
``6f33ee47...`` and GDS ``df1d3691...`` with dates zeroed, as run H's), in 1 hour 2
minutes, with 9.7 GB in the sign-off's own process and 27 GB in use on the machine at
most. It ended::

    SIGNOFF FAIL xpdr_eco2 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
    FAIL  electrical   19 of 28 items passed, 1105 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
            (the same line for each of the nine modes and corners, 1.024e+04 fF at typical and fast)
    PASS  frozen       13 of 13 items passed, 594 s
    PASS  slack        60 of 60 items passed, 1205 s
    PASS  drc          3 of 3 items passed, 2910 s
    PASS  ir           2 of 2 items passed, 2994 s
    PASS  lvs          25 of 25 items passed, 3717 s

Every check but ``electrical`` passed, with the figures of run H. The release lets no
row stay open, so the ``spi_miso`` item, which the sign-off counts with the pad's pin
capacitance twice (pending row, ``tool:``), fails it as it failed release 1.1's. Release
1.2 is not signed off.

What failed or went unchecked
-----------------------------

* The release run ended SIGNOFF FAIL on the ``spi_miso`` capacitance item alone (above).
* The first trials failed as listed above; the method changed after each.
* The glitch of ``irq`` is not shown by any run, since simulation has no delays. In
  run H only the latest arrivals bounded it. ``make irq-arrivals``, added later, reports
  both ends on run H's layout and sign-off parasitics: earliest 5.662 ns
  (``results_ready``) and latest 6.681 ns (``errors[2]``) at the slow corner, a spread
  of 1.019 ns, and 2.134 to 2.780 ns at the fast corner, 0.646 ns. The 0.32 ns given
  before was the spread of the latest arrivals alone.
* In run H ``irq`` in scan shift was neither checked nor masked by ``make scan-sim``.
  It now checks ``irq`` after every shift pulse against the OR of its six source flops
  (291 cycles on release 1.2's final netlist, none wrong), with a bad case.
* ``adc_overflow`` can't be set alone from the pins, and the bench judges ``irq`` every
  cycle only in its internal-epoch sections.
* ``make eco2-equiv-case`` was added after run H and ran on a build equal to run H's,
  not inside it.
* The three configurations side by side ran out of memory without swap; ``make
  signoff`` on this machine needs swap, or fewer cores for each run.
