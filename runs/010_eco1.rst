ECO 1
=====

ECO 1 changes release 1.0 (commit 7bb8edf, sign-off run F) into release 1.1 without
touching its RTL or its layout scripts. The RTL, model and bench changes are the two
patches in ``eco/eco1``, which ``make eco1-source`` applies to a copy under
``build/eco1/src``. The layout change is ``eco/eco1/eco.tcl``, a stage of its own
(``make eco1``) that reads release 1.0's final database and writes its own.

The change
----------

In release 1.0 every enabled link and the return latch their phases on every epoch
sample, so an epoch that arrives during a pass replaces the phases of the links not
yet differenced. In release 1.1 ``phase_meas`` drives ``epoch_hold`` (no measurement
reset, and a pass or MBIST running), each link's latch gate takes the epoch only when
``epoch_hold`` is low, and the sample bus clears the epoch mark of the return's copy
under it, so the return, two cycles behind, neither latches nor realigns on that
sample (specification, Results).

In the netlist the change is seven cells, each found by name from the objects it
joins:

==============================  ===================  ======================================
cell                            master               what it does
==============================  ===================  ======================================
``eco1_epoch_busy_nor``         ``sg13g2_nor2_1``    no pass and no MBIST (``pass_active``,
                                                     ``u_mbist.freeze``)
``eco1_epoch_free_or``          ``sg13g2_or2_1``     or the measurement reset: epoch_free,
                                                     the inverse of ``epoch_hold``
``eco1_epoch_free_buffer``      ``sg13g2_buf_8``     drives the net to the three link bands
``eco1_link{0,1,2}_epoch``      ``sg13g2_and2_1``    gates the epoch bit at the A2 pin of the
                                                     a21o that enables each link's latch gate
``eco1_return_epoch``           ``sg13g2_and2_1``    gates the D pin of
                                                     ``u_sample_bus.return_delay[36]``
==============================  ===================  ======================================

The script checks what it finds: the latch gate's enable must come from an a21o whose
A2 pin is driven by an epoch bit of the links' copy of the sample bus (bit 36 of each
38-bit sample), or it stops.

Release 1.0 rebuilt
-------------------

The RTL and the layout scripts of release 1.0 stay as they were. The only change to a
frozen script is in the route stage's reports (below), which reran the tree, route and
final stages. At 4 threads the layout repeats exactly, and ``make finish`` gave the
same routed DEF, final DEF and GDS at commit 7bb8edf (a clean checkout, built once for
this record) and at the ECO's commit a32820b (run G):

========================================  ==================================================================
file                                      SHA-256 at 7bb8edf and at a32820b
========================================  ==================================================================
``route.def``                             ``e3b1dec9f8ccd10b7297dc55ac113e26420cfa52108e9a67f830fe9dbd8d5bf2``
``final/xpdr_chip.def``                   ``3c894692505e0812b7259e05f725fa8208b22bcfbba92d1d96d31ad068d090f8``
``final/xpdr_chip.gds``, dates zeroed     ``0136a5e81f4e71b687337504a6b942d8f5be297b1cc9a6643502b12e743067f7``
========================================  ==================================================================

The GDS writer stamps the time of the run into the stream's 452 library and structure
headers, so the raw GDS files of the two builds differ in those bytes alone
(``25b05080...`` at 7bb8edf, ``1e35c153...`` in run G). ``scripts/gds_checksum.py``
hashes the stream with those dates zeroed, and ``make eco1-checksums`` compares all
three with ``eco/eco1/release10.sha256``.

Flow reports without the pad nets
---------------------------------

The router's extraction puts about 1.6 pF on each of the 52 nets between a pad pin and
its bond pad, which the pad's Liberty already holds and the sign-off's extraction
leaves out. The route stage, and the ECO's own report, now read that extraction
without those nets, as the hand-off SPEF does. One port path shows the agreement, the
scan input ``adc_i[6]`` into the scan-data pin of link 2's SRAM read register
``u_dump_memory.u_sram.dout[1]`` (its 19 ns bound, slow corner):

==========================================================  ==========
report                                                      slack (ns)
==========================================================  ==========
release 1.0, flow's route report with the pad nets          -2.025
release 1.0, flow's route report without them               +1.043
release 1.0, sign-off                                       +1.023
ECO 1, flow's report (router's extraction, no pad nets)     +1.044
ECO 1, sign-off                                             +1.024
==========================================================  ==========

The flow's worst setup slack still differs from the sign-off's inside the core
(+0.938 against +0.590 ns on the register file's read mux), because the router's
extraction is one nominal corner and the sign-off extracts each corner.

Hold margin
-----------

``make eco1-endpoints`` times release 1.0's final layout on the sign-off's own
extraction of it (``make eco1-parasitics``, one SPEF for each corner), in one session
for each mode and corner, and lists every endpoint under +0.030 ns of hold at the fast
corner with its worst setup slack at the slow one. Two endpoints were under it, the
two of run F. Each got a ``sg13g2_dlygate4sd1_1`` (about 0.1 ns at the fast corner) in
front of its pin; the diode beside the SRAM pin moved with the pin to the new net.

==============================================================  ======  ==============  ==============
endpoint (fast corner, sign-off parasitics)                     mode    release 1.0     release 1.1
==============================================================  ======  ==============  ==============
results SRAM ``A_DIN[62]`` (from ``held_wdata[30]``)            func    +0.0118         +0.0917
results SRAM ``A_DIN[62]``                                      mbist   +0.0118         +0.0917
results SRAM ``A_DIN[62]``                                      shift   +0.0119         +0.0918
``u_adc_fifo.entries[2][16]`` scan data (from ``adc_q[8]``)     shift   +0.0134         +0.0975
worst hold of the layout                                        any     +0.0118         +0.0702
==============================================================  ======  ==============  ==============

Both endpoints had more than 1.5 ns of setup, so the delay cells cost nothing there.
The new worst hold, +0.070 ns in shift, is ``adc_q[8]`` into ``u_adc_capture.sample_q[8]``,
which shares the pad's net with the delayed scan-data pin; it was over +0.030 ns
before the ECO, and no endpoint is under +0.070 ns after it.

Spare cells
-----------

Forty sets of the masters in ``flow/xpdr/eco.tcl`` (``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_mux2_2``,
``sg13g2_a21oi_2``), each with a ``sg13g2_tielo`` on all its inputs, with dont_touch
set (specification, Spare cells). Their tie cells stand at:

=============================  ====================================================================
sets                           tie cell places, um (x, y)
=============================  ====================================================================
00 to 15, core grid            (589, 590) (1048, 593) (1503, 590) (1965, 590) (589, 1051)
                               (1048, 1051) (1508, 1149) (2064, 998) (408, 1572) (1215, 1572)
                               (1503, 1508) (1965, 1508) (589, 1966) (1046, 1969) (1506, 1966)
                               (1883, 1966)
16 to 27, link bands           (708, 1145) (1029, 1145) (1346, 1145) (1664, 1149) (660, 1365)
                               (995, 1365) (1329, 1399) (1661, 1395) (866, 1803) (1161, 1807)
                               (1453, 1746) (1749, 1750)
28 to 33, loop unit            (1399, 1229) (1692, 1232) (1985, 1232) (1398, 1784) (1692, 1777)
                               (1985, 1784)
34 to 39, phase measurement    (1539, 764) (1760, 764) (1979, 771) (1548, 1372) (1759, 1372)
                               (1976, 1376)
=============================  ====================================================================

Set 08's grid point fell on a link SRAM and moved past the nearer side of its halo. The cell placed
farthest from its point is ``spare_08_a21oi_2``, 208 um away, because the rows beside
that SRAM are full.

Placement and routing of the change
-----------------------------------

Fill cells come out, the new cells are created at the points above, and then take
free sites. The first trial left the placing to the legaliser with every start cell
marked FIRM, and then LOCKED; either way it pushed 81 start cells aside by up to a few
microns, one of them the clock buffer ``clkbuf_8_32__f__000387_``, so ``frozen`` failed
on placement and clock tree (81 changes), and the nets of the moved cells took the
rerouted count to 441. The script now finds the sites itself: for each new cell, the
nearest free stretch of a row that no start cell, macro halo or blockage covers. No
start cell moves. Incremental global routing then rerouted 58 nets with one overflow
repaired, detailed routing ended with no violation and no antenna fault, and the
filler placer filled the rows again. A second trial stopped on a name the netlist
reader would not take (a cell and a net both called ``eco1_epoch_free``); the cells now
carry the name of their gate.

The sign-off's ``frozen`` figures for the ECO: 289 cells added (7 for the epoch hold,
2 delay cells, 280 spare and tie cells), none removed, resized or moved, and 182 nets
rerouted (133 changed wiring, 49 new), against the targets of at most 600, 550, 0 and
300 that the configuration set from the plan.

Bench, mutants and coverage
---------------------------

The ``epoch_sample`` run becomes ``epoch_hold`` in the patched bench, which keeps its
checks and then places epoch samples at each case of the change request and compares
every result word and DAC sample with the patched model, and ``ERRORS.epoch_overrun``
each time. It reaches an exact cycle from the pins by shortening one ``adc_clk`` period
so that two samples fall in consecutive cycles, and takes the pass length from ``irq``
(819 cycles, fill 48 and span 256). The bench still has twelve runs; on the patched RTL
they took 30.9 s together with four running at once, ``epoch_hold`` 5.8 s of it.

Run once on release 1.0's RTL with the patched bench and model (``make
eco1-bench-case``, also in CI), it fails as it must, on ``epoch_hold`` alone::

    FAIL  bench        16 of 17 items passed, 66 s
          fail run/test=epoch_hold: BENCH FAIL [964726840] every sample an epoch epoch 14
               link 0 word 0: got 0xe0000000d662b, expected 0xe0000000d6d5d, after: pass 14
               from cycle 98964 to 99783

With the model set to release 1.0 (``+release=1.0``) the same run passes on release
1.0's RTL: 80 checks and 45,910 DAC samples compared, with 36 result words skipped that
the specification leaves open there (a link whose turn had begun when the held epoch
came).

Two faults of the new bench were found and mended on the way, neither in the RTL. The
model stopped the return 8 to 10 samples late at a sample-path reset, because the
specification does not say on which sample a ``CTRL`` write lands; the model now keeps
the return's state for the last 16 samples and the bench picks the one that the chip's
next DAC samples follow (exactly one matched each time). And two checks waited 430
samples after an epoch, past the next scored epoch, and read a word before the scorer
wrote it; they now wait 330.

On the patched RTL: coverage passes (3 of 3) and mutants pass (2 of 2) with the same
three survivors as release 1.0 (the scan-tail tie at the DAC mux, the loop unit's age
guard and the pass flag in the capture condition), so the change leaves no new
survivor. None of the drawn mutants fell in the new lines.

Equivalence
-----------

The equivalence tool proves the ECO's final netlist equal to the patched RTL (``make
eco1-equiv``: EQUIVALENT, scan held off, 6 macros compared at their pins). Against
release 1.0's RTL the same job gave no answer after 13 minutes (INCONCLUSIVE, exit 2:
"runs made paired registers differ, but no port showed it"), so it is not used as a
bad case; the bench run above shows the difference instead. The sign-off's ``equiv``,
with ``files.synth`` the patched RTL's own synthesis (``make eco1-synth``), and its
``rtl`` check pass in run G.

Whole sign-off, run G
---------------------

Run G is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit a32820b
in a folder beside the project's own, so that the lock was compared in the same run,
with its build folder under ``/var/cache`` and 4 layout threads. It rebuilt release 1.0
from RTL to GDS (about 10 minutes), took the sign-off's extraction of it, ran the ECO
to its GDS and views, and then ran both configurations side by side from 16:15 to
17:50; each took about 1 hour 40 minutes, DRC with the kit's extra rules the long pole
of both (5,776 and 5,881 s). Both wrote their figures to ``runs/signoff.csv``. The
verdicts::

    SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical;
                 not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_eco1 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record

The ECO configuration's checks, with ``frozen`` and ``goals``::

    PASS  lock         2 of 2      PASS  slack        60 of 60
    PASS  design       14 of 14    PASS  corners      15 of 15
    PASS  size         2 of 2      PASS  macros       17 of 17
    PASS  placement    3 of 3      PASS  coverage     3 of 3
    PASS  structure    6 of 6      PASS  clocks       27 of 27
    PASS  grid         11 of 11    PASS  exceptions   3 of 3
    PASS  antenna      1 of 1      PASS  constrained  26 of 26
    PASS  bench        17 of 17    PASS  sdc          31 of 31
    PASS  crossings    14 of 14    PASS  frozen       6 of 6
    PASS  parasitics   3 of 3      PASS  gatesim      24 of 24
    PASS  equiv        6 of 6      PASS  mutants      2 of 2
    OPEN  electrical   19 of 28    PASS  power        5 of 5
    PASS  routing      6 of 6      PASS  ir           2 of 2
    PASS  rtl          7 of 7      PASS  lvs          25 of 25
    PASS  drc          3 of 3      PASS  goals        8 of 8

``frozen`` passed every item it keeps (ports, pins, pin order, outline, placement,
clock tree: 0 changes each), with the figures ``cells_added=289``,
``cells_removed=0``, ``cells_resized=0``, ``cells_moved=0`` and
``nets_rerouted=182``; the goals on them passed. The electrical check's nine
capacitance items are the only ones open, and in each ``u_pad_spi_miso/pad`` is the
only pin over its limit, so the ``tool:`` row covers nothing else::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

The header's note that the ``tool:`` rows be tried again was followed: signoff 1.6d
still counts the pad's listed 0.25 pF on top of tables that hold it, in both
configurations, so the rows stay.

Then the project's scripts ran on each layout. On the ECO's final netlist: ``make
scan-sim`` passed all 20 chains and ``make xcheck`` 7 of 7 on the patched RTL and the
netlist; the gate-level runs ``mbist`` and ``mbist_faults`` passed on it from three
random start states and all ones (gatesim 24 of 24, ``epoch_hold`` included); ``make
ir-report`` on the ECO run's drop files::

    PASS VDD worst drop at 1.25 x load: 0.290% (3.48 mV), limit 2.0%
    PASS VDD worst clock cell at 1.25 x load: 0.290% (clk_trunk_015536), limit 1.5%, 2107 clock cells
    PASS VSS worst drop at 1.25 x load: 0.250% (3.00 mV), limit 2.0%
    PASS VSS worst clock cell at 1.25 x load: 0.250% (clk_trunk_015536), limit 1.5%, 2107 clock cells

The closure report on release 1.0 passed. On the ECO it failed every session with
"240 drivers without parasitics": the 240 spare-cell outputs drive nothing, so they
have no wire and no parasitics, and the script took them for missing extraction. The
script now counts outputs that drive nothing apart (commit 867d761). The rest of the
target (the closure report on the ECO, ``make eco1-equiv``, the checksums and the bad
cases) was then run on run G's build from a checkout of 867d761, whose stages equal
a32820b's, so nothing was rebuilt. The closure report then passed, with the ECO's
worst paths as the sign-off gives them (setup +0.5901 ns on the register file's read
mux, hold +0.0702 ns in shift and +0.0717 ns in func), and the equivalence tool proved
the ECO's netlist equal to the patched RTL again.

Before and after
----------------

=====================================  ==================  ==================
figure                                 run F, release 1.0  run G, ECO 1
=====================================  ==================  ==================
setup slack, worst mode (slow)         +0.589 ns           +0.590 ns
hold slack, worst mode (fast)          +0.012 ns           +0.070 ns
hold slack at the slow corner          +0.080 ns           +0.177 ns
power on the virus workload            34.877 mW           34.881 mW
IR drop, measured power (VDD)          0.232%              0.232%
IR drop at 1.25 times, VDD / VSS       0.290% / 0.250%     0.290% / 0.250%
worst clock-cell drop at 1.25 times    0.290%              0.290%
DRC (863 rules and density)            0 markers           0 markers
LVS                                    25 of 25            25 of 25
instances compared by LVS              181,223             181,329
cells synthesized                      55,616              55,890
standard-cell area                     1,244,176 um2       1,247,837 um2
utilization of the core                62.11%              62.22%
wire length                            5,299,115 um        5,303,868 um
bench, gatesim                         17 of 17, 24 of 24  17 of 17, 24 of 24
coverage, lines / branches             99.6% / 98.8%       99.6% / 99.1%
rtl compare points on random cycles    347                 348
=====================================  ==================  ==================

Run G's own release 1.0 configuration gave run F's figures to the last digit, as the
checksums say it must.

What failed or went unchecked
-----------------------------

* The closure report failed on the ECO in run G itself, as above; it passed on run G's
  build with the corrected script.
* The equivalence tool gave no answer on the ECO's netlist against release 1.0's RTL,
  so there is no proof-based bad case for ``make eco1-equiv``.
* The bench places no epoch in the measurement reset, nor on a link's clear or
  re-enable cycle, nor at the exact start and end cycles of MBIST (design review, ECO 1).
* The stricter antenna deck for nets into the SRAMs was not run on the ECO's GDS; the
  router's antenna check and the sign-off's passed, and the ECO rerouted 182 nets.
* The spare cells are not exercised by any test, only connected, placed and compared
  by LVS.
