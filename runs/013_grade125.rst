125 MHz grade
=============

The 125 MHz grade, release 2.0, is release 1.2's function laid out anew from synthesis
with ``clk`` and MBIST at 8.0 ns. Its level is ``xpdr_125`` and its configuration
``signoff/xpdr_125.toml``, which includes the locked ``signoff/xpdr_125.limits.toml``.
Its sources are release 1.2's, made by ``make grade-source`` from the RTL with ECO 1's
and ECO 2's patches, the grade's RTL patch ``grade/rtl.patch`` and ``grade/design.patch``
(``clk`` at 8.0 ns in ``design.json``, the grade's flow settings and constraints). The
flow is release 1.0's with the settings of ``flow/xpdr125`` and the constraints
``constraints/xpdr125_func.sdc`` and ``xpdr125_mbist.sdc``; the shift constraints are
shared. Die, pad ring, pad order, bond pads and seal ring are release 1.2's, and so are
the floorplan and macro placement: no path or picture called for a change.

Sign-off run J
--------------

Run J is ``make signoff SIGNOFF_CONFIGS=xpdr_125 SIGNOFF_FLAGS=--record NUM_THREADS=6
SIGNOFF_JOBS=6`` on a clean checkout of commit 8d89a8f in a folder beside the project's
own, so that the lock was compared in the same run, with release 1.0, ECO 1 and ECO 2
rebuilt in the same checkout alongside (``make eco2-finish eco2-synth``). The grade's
layout took 7 minutes; the sign-off run started at 03:35 and ended at 05:21, most of it
in DRC (6,360 s). It ended::

    SIGNOFF OPEN xpdr_125 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim,
                 electrical; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  bench        16 of 17 items passed, 551 s
            fail run/test=irq_sources: BENCH FAIL [302072100] bench: W1C ahead of the next epoch
            planned for cycle 38337 150 ns too late, ...
    OPEN  coverage     1 of 2 items passed, 759 s
            error run: run test=irq_sources of xpdr_tb does not pass: ...
    OPEN  electrical   19 of 28 items passed, 814 s
    OPEN  mutants      0 of 1 items passed, 849 s
            error run: with no mutant on, run test=irq_sources of xpdr_tb does not pass ...
    PASS  slack        60 of 60 items passed, 883 s
    PASS  power        5 of 5 items passed, 1846 s
    PASS  rtl          7 of 7 items passed, 2352 s
    PASS  lvs          25 of 25 items passed, 2400 s
    PASS  ir           2 of 2 items passed, 2817 s
    OPEN  gatesim      22 of 24 items passed, 3530 s
            fail synth/test=irq_sources, final/test=irq_sources: fails from seed1, seed2, seed3, ones
    PASS  drc          3 of 3 items passed, 6360 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... synth_cells=56546 cell_area_um2=1.2639e+06 wire_length_um=5.223e+06 power_mw=37.336
             period_ns=8 setup_slack_ns=0.095953 hold_slack_ns=0.13546 ...

Lock, design, size, structure, placement, crossings, antenna, equiv, grid, parasitics,
corners, routing, constrained, clocks, exceptions, sdc and macros passed too. Every open
item is on the pending list:

* ``electrical``: the nine capacitance items, each with ``u_pad_spi_miso/pad`` as its
  only pin over its limit, the ``tool:`` row of every configuration (the sign-off adds
  the three-state pad's 0.25 pF to tables that already hold it; ``make pad-load`` stands
  in with 10.00 pF at every corner)::

      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
      fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
      fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
      fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
      fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
      fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
      fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
      fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
      fail capacitance/mbist/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

* ``bench`` and ``gatesim``: the locked bench's ``irq_sources`` run, which plans its SPI
  frames in ``clk`` cycles for 8.695 ns and fails at 8.0 ns on its own schedule with
  ``irq`` matching the model in every judged cycle (design review, 125 MHz grade, G14).
  The other eleven runs pass on the RTL and on both netlists from every start state.
* ``mutants`` and ``coverage``: these can't run while that run fails with no mutant on.
  ``make grade-front-115`` runs them on the grade's RTL at 8.695 ns instead (below).

So the grade is **not signed off**: besides the ``tool:`` row, four checks stay open on
a fault of the locked bench, which this project may not mend.

The machine held at most 34.7 GB in use and no swap, with the grade's release run and
the stricter antenna deck going at the same time; the sign-off run itself reached
21.0 GB at its DRC (``build/signoff/schedule.tsv``).

Setup and hold per mode and corner, worst path of each sign-off item, against release
1.2 (``scripts/slack_table.py`` on the two runs' ``report.json``):

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - run H, release 1.2 at 8.695 ns, ns
     - run J, grade at 8.0 ns, ns
     - endpoint, run J, grade at 8.0 ns
   * - setup
     - func
     - slow_1p08V_125C
     - +0.585
     - +0.096
     - ``u_core.u_phase_meas.u_results.u_macro/A_DIN[39]``
   * - setup
     - func
     - typ_1p20V_25C
     - +3.662
     - +1.032
     - ``u_core.g_link[0].u_link.u_late.accumulator_i[11]$_DFF_PN0_/SCD``
   * - setup
     - func
     - fast_1p32V_m40C
     - +5.131
     - +1.254
     - ``u_core.g_link[0].u_link.u_late.accumulator_i[11]$_DFF_PN0_/SCD``
   * - setup
     - shift
     - slow_1p08V_125C
     - +2.507
     - +2.117
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - shift
     - typ_1p20V_25C
     - +4.595
     - +4.356
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - shift
     - fast_1p32V_m40C
     - +5.724
     - +5.604
     - ``u_core.u_adc_capture.sample_q[9]$_DFF_PN0_/D``
   * - setup
     - mbist
     - slow_1p08V_125C
     - +0.585
     - +0.096
     - ``u_core.u_phase_meas.u_results.u_macro/A_DIN[39]``
   * - setup
     - mbist
     - typ_1p20V_25C
     - +3.662
     - +1.032
     - ``u_core.g_link[0].u_link.u_late.accumulator_i[11]$_DFF_PN0_/SCD``
   * - setup
     - mbist
     - fast_1p32V_m40C
     - +5.131
     - +1.254
     - ``u_core.g_link[0].u_link.u_late.accumulator_i[11]$_DFF_PN0_/SCD``
   * - hold
     - func
     - slow_1p08V_125C
     - +0.177
     - +0.327
     - ``u_core.u_reg_file.g_link[0].u_link_ctrl.value[0]$_DFF_PN0_/SCD``
   * - hold
     - func
     - typ_1p20V_25C
     - +0.114
     - +0.229
     - ``u_core.g_link[1].u_link.product_chips[1]$_DFF_PN0_/SCD``
   * - hold
     - func
     - fast_1p32V_m40C
     - +0.072
     - +0.135
     - ``u_core.g_link[2].u_link.pending[105]$_DFF_PN0_/SCD``
   * - hold
     - shift
     - slow_1p08V_125C
     - +0.177
     - +0.327
     - ``u_core.u_reg_file.g_link[0].u_link_ctrl.value[0]$_DFF_PN0_/SCD``
   * - hold
     - shift
     - typ_1p20V_25C
     - +0.114
     - +0.229
     - ``u_core.g_link[1].u_link.product_chips[1]$_DFF_PN0_/SCD``
   * - hold
     - shift
     - fast_1p32V_m40C
     - +0.070
     - +0.135
     - ``u_core.g_link[2].u_link.pending[105]$_DFF_PN0_/SCD``
   * - hold
     - mbist
     - slow_1p08V_125C
     - +0.177
     - +0.327
     - ``u_core.u_reg_file.g_link[0].u_link_ctrl.value[0]$_DFF_PN0_/SCD``
   * - hold
     - mbist
     - typ_1p20V_25C
     - +0.114
     - +0.229
     - ``u_core.g_link[1].u_link.product_chips[1]$_DFF_PN0_/SCD``
   * - hold
     - mbist
     - fast_1p32V_m40C
     - +0.072
     - +0.135
     - ``u_core.g_link[2].u_link.pending[105]$_DFF_PN0_/SCD``

At 8.0 ns the worst setup is +0.096 ns into the results SRAM's data input from the
phase difference; release 1.2's read-mux path is no longer among the worst. The worst
hold is +0.135 ns. The typical and fast setup items of the functional and MBIST modes
are the 2 ns bound from the first stage of the DAC underflow synchronizer, which also
reaches the scan-data pin of the next flop in its chain, and keep +1.03 and +1.25 ns.

Release run
-----------

``signoff run signoff/xpdr_125.toml --release -j 4`` ran once on run J's build, from the
same checkout, beside the whole run, in 59 minutes with 7.8 GB in its own process. It
ended::

    SIGNOFF FAIL xpdr_125 (not signed off): 24 passed; failed: bench, coverage, mutants,
                 gatesim, electrical, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  bench        16 of 17 items passed, 1307 s
    ERROR coverage     1 of 2 items passed, 3219 s
    FAIL  electrical   19 of 28 items passed, 3303 s
    ERROR mutants      0 of 1 items passed, 3324 s
    FAIL  gatesim      22 of 24 items passed, 3493 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xpdr_125: run once with --record, and commit it

A release lets no row stay open, so the grade's four bench-bound checks and the
``spi_miso`` item fail it, as the pending list says. ``record`` failed because the
checkout's ``runs/signoff.csv`` had no ``xpdr_125`` row until run J, running beside it,
wrote one; the rows are committed with this record. DRC (main decks and density), LVS,
slack, power, drop and the rest passed with run J's figures.

Project scripts on run J's build
--------------------------------

After the sign-off run, ``make signoff`` stopped in the closure report (see What failed).
With the check mended, its remaining steps ran on run J's build from commit dcd58b8
(``make signoff-scripts-xpdr_125``, then the checksums and the cases). There the irq
arrival bad case stopped too: it ties ``irq``'s pad to the first tie net it finds, and
on the grade every tie net is held (the spare sets' and synthesis's). It now ties the
pad to a tie cell of its own (commit a126a2e), and it and the steps after it ran from
that commit:

.. list-table::
   :header-rows: 1

   * - script
     - result on run J's build
   * - ``make scan-sim`` (final netlist)
     - ``scan shift: 20 passed, 0 failed``; ``irq in shift: 6 sources, 392 cycles
       checked, 110 with irq high, 0 wrong``
   * - ``make xcheck``, ``xcheck-case``
     - ``xcheck: 7 passed, 0 failed`` on the RTL and the final netlist; both bad cases
       rejected
   * - ``make ir-report``
     - PASS, the four lines under Power and drop
   * - ``make closure`` (grade's constraints)
     - passed; the 2 ns synchronizer bounds listed as tightening (30 paths in each
       functional scene)
   * - ``make scan-irq-case``
     - an OR of ``irq``'s fan-in made an AND: rejected
   * - ``make grade-equiv``
     - ``Verdict: EQUIVALENT (exit 0)``, the final netlist against the grade's RTL
   * - ``make grade-irq-arrivals``, ``irq-arrivals-case``
     - spread 1.124 ns slow, 0.689 ns fast; missing parasitics and a tied ``irq`` both
       rejected
   * - ``make grade-corner-timing``
     - every row within 25 ps (Flow against sign-off)
   * - ``make grade-timing-bar-case``
     - ``FLOW-FAIL: timing_bar: worst setup 0.355 ns against 4.000 ns``: stopped as it must
   * - ``make grade-closure-case``
     - the 9 ns bound inside ``clk`` rejected
   * - ``make grade-front-115``
     - bench 17 of 17, mutants 29 of 30 and 18 of 20 in control logic (survivors 18, 94
       and 108, as in release 1.2), coverage 99.85% of lines and 99.63% of branches
   * - ``make eco1-checksums``, ``eco2-checksums``, ``release12-checksums`` and their cases
     - releases 1.0, 1.1 and 1.2 equal commits 7bb8edf, a32820b and e10c36c; each
       other layout rejected
   * - ``make ir-report-case``, ``check-backend-cases``, ``pad-load``, ``pad-load-case``,
       ``closure-case``, ``antenna-markers-case``
     - all passed; ``pad load: 69 of 69 pad corners pass``
   * - ``make handoff HANDOFF_LEVEL=grade``
     - ``handoff: 35 files in build/handoff``, constraints with ``clk`` at 8.0 ns

``make grade-check-floorplan``, run as a separate command during run J at the default 4 threads,
reran the grade's floorplan and placement in that build; before the scripts they were
built again at 6 threads, and the placed database equals the one that run J's tree stage
read (same MD5), so the final layout stayed run J's.

RTL change
----------

One change, in ``grade/rtl.patch``, for the register file's read path:

* Release 1.2's sign-off at 8.695 ns had its worst setup in the read mux,
  ``u_core.u_spi_slave.host_addr[3]`` to ``u_core.u_reg_file.host_rdata[21]`` at
  +0.585 ns, about -0.11 ns at 8.0 ns (design review, 125 MHz grade, G13). On the
  grade's first layout (trial A) the global-route repair started from
  ``-0.338 | -1.3 | 11 | u_core.u_reg_file.host_rdata[12]``, eleven read-mux endpoints,
  and trial B's sign-off had ``u_core.u_phase_meas.b_read[1]`` into the scorer's
  ``error[31]`` at -0.095 ns, ``b_read`` also choosing the host's half of a candidate
  word.
* The cause is the address decode, with its fan-out, ahead of a die-wide OR tree. The
  register file now holds one select flop for each word the host can read, loaded from
  a decode of the held SPI address with the same enable as ``host_addr``. The held
  address changes only on the SCK rise that toggles the request, more than a cycle
  before the load, and an assertion checks that it is still at each load. The host's
  half of a candidate word has a select of its own, so ``b_read`` feeds the scorer
  alone.
* Registers rose from 10,257 to 10,312. Every bench log at 8.0 ns equals the log on
  release 1.2's RTL with the grade's clock, and the bench at 8.695 ns passes 17 of 17
  with the same cycle counts as run H (scoring 256 cycles a link, fill 48, loop latency
  26, workload 44,840).
* The equivalence tool proves the grade's placed netlist equal to the grade's RTL, and
  the sign-off's ``crossings``, ``equiv`` and ``rtl`` passed on trial C.
* The loop multiplier needed no change (+0.325 ns on trial A).

After the change the read mux left the worst paths (trial D: ``link_select`` paths
above +0.2 ns). Trial E, the same flow without the change, also met timing at
sign-off (+0.148 ns, worst in the loop unit, read mux +0.198 ns), so at the final
settings the change buys margin on the read path rather than the closure itself.

Trials
------

Each trial was a whole layout at 6 or 4 threads and a sign-off run of the timing
groups on it; the figures are the sign-off's worst setup and hold over every mode and
corner.

.. list-table::
   :header-rows: 1

   * - trial
     - change from the one before
     - flow, slow setup after routing
     - sign-off setup, ns
     - sign-off hold, ns
   * - A
     - release 1.2's sources and flow settings at 8.0 ns
     - +0.201 (one nominal extraction)
     - +0.042, ``u_core.u_loop_unit.carrier_rate[31]``
     - +0.055, results SRAM ``A_DIN[45]``
   * - B
     - constraints of review G2 and G3 (6 ns between clocks, 2 ns between
       synchronizer stages)
     - +0.067 (nominal)
     - -0.095, ``u_core.u_phase_meas.u_scorer.error[31]`` from ``b_read[1]``
     - -0.007, results SRAM ``A_DIN[39]``
   * - B2
     - timing and repair on each corner's own extraction after routing
     - -0.139 before, +0.004 after the repair
     - +0.048, results SRAM ``A_DIN[35]``
     - +0.138
   * - C
     - the RTL change and the spare sets
     - -0.242 before, -0.025 after the repair
     - -0.047, ``u_core.u_reg_file.host_rdata[10]`` from ``link_select[9]``
     - +0.139
   * - D
     - setup repaired to a 0.1 ns margin at every stage
     - +0.106 after the repair
     - +0.094, results SRAM ``A_DIN[39]``
     - +0.135
   * - E
     - D without the RTL change
     - +0.102 after the repair
     - +0.148, ``u_core.u_loop_unit.u_code_discriminator.q_size[26]``
     - +0.122
   * - I
     - D as a whole run (commit 72e39b0)
     - +0.106
     - slack 60 of 60; ``electrical`` failed on nine pins of one ``test_mode`` net at
       2.72 ns against 2.51 (below)
     - 
   * - D3, J
     - slew repair on each corner's parasitics and drive 4 on ``test_mode``'s buffers
     - +0.107
     - +0.096
     - +0.135

Trial I stopped after 25 checks. Its ``electrical`` check found nine pins over their
slew limit at the slow corner, all on one net, ``_000813_``: a ``buf_1`` from
synthesis two stages behind ``test_mode``'s pad fanned out over 1.4 mm to six DAC
scan-out muxes, the ADC reset bypass and one gate, and gave 2.72 ns against 2.51. The
timer carries no slew on a net that case analysis holds, so neither the flow's
repair nor its reports saw it, while the sign-off judges it. The corner repair now runs
``repair_design`` on each corner's parasitics and swaps the buffers and inverters of
``test_mode``'s fan-out to drive 4 (five cells). Trial D3 and run J have no pin over
its limit but the ``spi_miso`` pad.

Layout
------

Numbers from run J's report and the flow's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - run H, release 1.2
     - run J, 125 MHz grade
   * - cells synthesized
     - 56,005
     - 56,546
   * - registers
     - 10,257
     - 10,312
   * - starting utilization (``make check-floorplan``, cells and macros over the core)
     - 53.02% (release 1.0)
     - 53.30%, cells 948,055 um2, macros 843,693 um2, core 1833.60 x 1833.30 um
   * - cell area after layout (sign-off)
     - 1,247,837 um2
     - 1,263,900 um2
   * - design area after the finish stage, with macros (the flow's report)
     - 2,087,868 um2, 62% (release 1.0)
     - 2,093,943 um2, 62%
   * - wire length
     - 5,305,096 um
     - 5,223,000 um
   * - worst setup at placement and after the tree, slow corner (timing bar -0.400 ns)
     - 
     - +0.355 ns and +0.295 ns
   * - scan chains
     - 20, 18 on ``clk``
     - 20, 18 on ``clk`` of 543 or 544 flops, 433 on ``adc_clk``, 91 on ``spi_sck``

The floorplan, pad ring, macro placement, power grid and keep-out are release 1.2's;
``make check-floorplan`` passes every item on the grade's placement (run J's build).

Spare sets
----------

Forty sets, placed by ``flow/lib/spares.tcl`` after the tree and before routing, on
ECO 1's rule: 16 on a 4 by 4 grid over the core, 4 along each link band, and 6 each
around the loop unit and the phase measurement. Each set has a NAND2, NOR2, inverter,
buffer, MUX2, AOI21 and a reset flop (``sg13g2_dfrbpq_1``), all inputs, the flop's
clock, data and reset included, on one tie-low cell, with the cells and tie nets held
from repair. The flop stays cleared with no clock; it was added after the chains were
stitched and is in none, so a register later made from it is outside scan. Only the
spares moved in their legalization. Where rows were full beside the SRAMs, six sets
(06 to 09, 18, 19) have a cell 135 to 232 um from their point. The sets are routed and
compared by LVS with the rest.

Power and drop
--------------

On the power-virus workload (bench ``workload``, functional mode, typical corner) the
grade draws 37.34 mW, against release 1.2's 34.88 mW at 115 MHz; the activity comes from
a run without cell delays, so glitch power is left out. ``make ir-report`` on run J's
drop files, scaled to 1.25 times that load:

::

    PASS VDD worst drop at 1.25 x load: 0.309% (3.71 mV), limit 2.0%
    PASS VDD worst clock cell at 1.25 x load: 0.309% (clkbuf_leaf_1__000387_), limit 1.5%, 2246 clock cells
    PASS VSS worst drop at 1.25 x load: 0.339% (4.06 mV), limit 2.0%
    PASS VSS worst clock cell at 1.25 x load: 0.339% (clk_trunk_212936), limit 1.5%, 2246 clock cells

Run H gave 0.290% on VDD, 0.250% on VSS and 0.290% at the worst clock cell. At the
measured load the sign-off's ``ir`` items read 0.247% on VDD and 0.271% on VSS against
1.6%.

Antennas into the SRAMs
-----------------------

The stricter copy of the kit's antenna deck (a diode counts only on the layers that
already join it), as ``make grade-antenna-strict`` makes it, ran as a separate command on run J's GDS
at 3 threads in 59 minutes: ``antenna markers: 0 in 31 rule categories``. The
sign-off's own ``antenna`` check passed as well.

Flow against sign-off
---------------------

``make grade-corner-timing`` extracts the grade's final layout with the flow's own
corner extraction (the kit's rules and via cuts, capacitance scaled 1.12 and 0.88) and
times each mode and corner in a session of its own, against run J's items. Every row
agrees within 25 ps, and every worst endpoint is the sign-off's:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flow setup, ns
     - sign-off setup, ns
     - difference
     - flow hold, ns
     - sign-off hold, ns
     - difference
   * - func, mbist
     - slow
     - +0.107
     - +0.096
     - +11.2 ps
     - +0.326
     - +0.327
     - -1.6 ps
   * - func, mbist
     - fast
     - +1.258
     - +1.254
     - +4.1 ps
     - +0.137
     - +0.136
     - +1.1 ps
   * - shift
     - slow
     - +1.235
     - +1.228
     - +7.4 ps
     - +0.326
     - +0.327
     - -1.5 ps
   * - shift
     - fast
     - +5.209
     - +5.204
     - +5.1 ps
     - +0.137
     - +0.136
     - +1.1 ps

On release 1.2's layout and run H (``make corner-timing``, on the release's constraints)
every row agrees within 25 ps but shift setup at the slow corner, -38.4 ps on ``irq``:
ECO 2 wired ``errors[2]`` to both inputs A1 and A2 of ``spare_34_a21oi_2``, which the
flow's timer takes as switching together (0.263 ns on that stage) and the sign-off's one
at a time (0.218 ns); timed one at a time the flow gives 8 ps (``eco/eco2/corner_causes.tsv``).
The rows there: func and mbist slow setup -17.4 ps, hold +5.8 ps; fast setup -1.3 ps,
hold +1.6 ps; shift slow hold +5.8 ps; shift fast setup -13.5 ps, hold +2.7 ps.

Before this change the flow timed one nominal extraction with the platform's via cuts
at a tenth of the kit's resistance; on release 1.1 that read +0.938 ns against the
sign-off's +0.590. The corner extraction uses the router's older extraction engine,
whose wire capacitance came within 0.3% of the sign-off's on release 1.2 (``tools/``).
In run J the route stage read slow setup +0.160 ns and fast hold +0.015 ns on the
corners' parasitics before its repair, and +0.107 and +0.137 ns after it.

irq arrivals
------------

``make grade-irq-arrivals`` traces ``irq`` back to its six source flops and reports the
earliest and latest arrival from each clock edge, one corner a session, on run J's
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest, ns
     - latest, ns
     - spread (bound on a low pulse)
     - release 1.2, run H
   * - slow
     - 5.649 (``errors[4]``)
     - 6.773 (``errors[1]``)
     - 1.124 ns
     - 5.662 to 6.681, 1.019 ns
   * - fast
     - 2.107 (``errors[4]``)
     - 2.796 (``errors[1]``)
     - 0.689 ns
     - 2.134 to 2.780, 0.646 ns

The 8 ns bound on ``irq`` keeps +1.228 ns at the slow corner (``errors[1]``) and
+5.204 ns at the fast corner. In scan shift ``make scan-sim`` checked ``irq`` after
every shift pulse against the OR of the six flops' bits: 392 cycles, 110 with ``irq``
high, none wrong, and all 20 chains passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run H, release 1.2 (8.695 ns)
     - run J, 125 MHz grade (8.0 ns)
   * - verdict
     - SIGNOFF OPEN, 29 passed; open: electrical
     - SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim, electrical
   * - worst setup, every mode and corner
     - +0.585 ns (``host_rdata[21]`` from ``host_addr[3]``)
     - +0.096 ns (results SRAM ``A_DIN[39]`` from ``step[1]``)
   * - worst hold
     - +0.070 ns (``adc_q[8]`` in shift, fast)
     - +0.135 ns (a scan-data pin in link 2, fast)
   * - ``irq`` bound, slow / fast
     - +1.367 / +5.238 ns
     - +1.228 / +5.204 ns
   * - power on the virus workload
     - 34.88 mW
     - 37.34 mW
   * - drop at 1.25 times that load, VDD / VSS / worst clock cell
     - 0.290% / 0.250% / 0.290%
     - 0.309% / 0.339% / 0.339%
   * - cells synthesized / cell area
     - 56,005 / 1,247,837 um2
     - 56,546 / 1,263,900 um2
   * - wire length
     - 5,305,096 um
     - 5,223,000 um
   * - DRC, LVS
     - 0 markers, 25 of 25
     - 0 markers, 25 of 25
   * - bench (RTL), gatesim
     - 17 of 17, 24 of 24
     - 16 of 17, 22 of 24 (``irq_sources``, the bench's fault)
   * - workload cycles
     - 44,840
     - 48,307
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.6% / 99.1%
     - open on the grade's configuration; 29 of 30, 18 of 20; 99.85% / 99.63% at 8.695 ns
   * - spare sets
     - 40, placed by ECO 1 after routing, no flip-flop
     - 40, placed before routing, a flip-flop each
   * - sign-off run time
     - 2 h 44 min for three configurations side by side
     - 1 h 46 min for the grade alone

What failed or went unchecked
-----------------------------

* The grade is not signed off. Run J ended SIGNOFF OPEN with five checks open, not the
  ``spi_miso`` row alone: ``electrical`` on that ``tool:`` row, and ``bench``,
  ``gatesim``, ``mutants`` and ``coverage`` on the locked bench's ``irq_sources`` run,
  which fails at 8.0 ns on its own frame schedule (design review, 125 MHz grade, G14).
  The bench is locked, so its fault is listed in the pending list and not mended; its
  release run fails on the same checks.
* Mutants and coverage of the grade's RTL come from ``make grade-front-115`` at 8.695 ns,
  not from the grade's own configuration. No drawn mutant fell in the changed read
  logic; five mutants written for it, run once through the bench at 8.695 ns
  outside the project's targets, were all caught.
* Run J's ``make signoff`` stopped after its sign-off run, in the closure report, which
  failed the grade's 2 ns synchronizer bounds as same-clock exceptions. The check was
  mended at commit dcd58b8 (a bound below the period inside one clock is listed as
  tightening; a 9 ns bound inside ``clk`` is still rejected) and the rest of the
  target's steps then ran on run J's build from that commit, as separate commands: the grade's
  scripts, the three releases' checksums and the cases. The irq arrival bad case then
  stopped on the grade's held tie nets and was mended at commit a126a2e. So every
  script passed on the same build, but not inside the same ``make signoff``; a whole
  run on one commit with every script in it is still to be made.
* The grade's release run ended SIGNOFF FAIL on ``bench``, ``coverage``, ``mutants``,
  ``gatesim``, ``electrical`` and ``record``; ``record`` failed only because the
  checkout had no ``xpdr_125`` row in ``runs/signoff.csv`` until run J wrote it.
* Trial I's slew fault shows that the flow's own reports can't see a net that case
  analysis holds; the grade's corner repair now strengthens ``test_mode``'s fan-out by
  name, so another held port with a long net would need adding to
  ``::held_port_trees``.
* The read-mux change was not needed for closure at the final settings (trial E met
  timing without it); it is kept for the margin it gives that path.
* The stricter antenna deck ran as a separate command with the recipe of ``make grade-antenna-strict``
  (commit 5e55212) on run J's GDS, outside ``make signoff``; the marker count's bad
  case is a written report, not a faulty layout.
* Four-configuration ``make signoff`` under the scheduler has not been run; its time
  (about 3 hours 35 minutes) and its fit in 48 GB without swap rest on run H's, the
  release runs' and run J's memory records.
* G2, G3, G6 and G8 of the review rest on timing; G8 (``A_BIST_EN``, no arc) stays
  open, and no test places the clock-stop drain of G3 with delays.
