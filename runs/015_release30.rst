Release 3.0 run
===============

Release 3.0 is the four-link derivative: release 1.2's function (ECO 1 and ECO 2 in) at
115 MHz with ``NUM_LINKS`` at 4, so seven SRAM macros, laid out anew from synthesis on a
larger die with the same 70 pads. Its level is ``xpdr_4link`` and its configuration
``signoff/xpdr_4link.toml``, which includes the locked ``signoff/xpdr_4link.limits.toml``.
This record covers its sources, floorplan and layout, the pre-run on the project's build
(run L), the whole ``make signoff`` on a clean checkout (run M) and the release run.

Sources
-------

``make derivative-source`` applies ECO 1's and ECO 2's patches and the derivative's own
three to a copy of the sources in ``build/derivative/src``.

* ``derivative/rtl.patch``: ``NUM_LINKS`` 4 in ``xpdr_chip``, and the assertion on the
  MBIST enable in the dump memory and the phase measurement (two idle cycles on each side
  of a change of the enable, as in the grade, design review G8).
* ``derivative/bench.patch``: the schedule of ``irq_sources`` (below).
* ``derivative/design.patch``: the derivative's flow settings and constraints.

No other RTL change was needed. The design review of the derivative (design review,
Four-link derivative, D1 to D10) found no RTL fault at four links.

The first synthesis at 8.695 ns gave 68,785 cells (12,518 registers), 1,156,041 um2 of
standard cells before scan, and the sign-off counts 68,760. The locked note gives 71,156
for a first synthesis of the plan; the sign-off's ``size`` passed with the 1.5 allowance
on the 64,000 ceiling.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells at first synthesis
     - 1,156,041 um2
   * - macros (four 512x64 dump, two 512x64 candidate, one 256x64 results)
     - 993,795 um2
   * - core at 53%
     - 2014.08 x 2014.74 um (4.058 mm2), 52.98% by the floorplan check
   * - ring depth, die edge to core (release 1.0's)
     - 360.00 um across, 362.88 um up and down
   * - die
     - 2734.08 x 2740.50 um, 7,492,746 um2

The die lies inside the goal's 7,300,000 to 7,700,000 um2, and the sign-off's ``goals``
passed on it.

Floorplan
---------

The link SRAMs stand in pairs in the west, each pair facing its band, and the samples
come from the ADC pads on the west edge. The candidate SRAMs and the results SRAM stand in
the south-east with the scorer between A and B, and the return generator lies in the
east column beside the DAC pads. The keep-out is a sixth of the core width on a side.

Measured as the difference between release 3.0's routed cell area and release 1.2's
(below), a link takes about 324,000 um2 after scan, the tree and repair. A band beside
its two SRAMs is 784 x 601 um, which holds about 301,000 um2 under the 64% cap, so it
cannot hold even one link. The bands now reach east past the 245 um centre channel, up to the east edge of
the candidate SRAMs, around those SRAMs and the keep-out (``::band_reach_east`` in
``flow/xpdr4link/settings.tcl``, ``flow/lib/macro_place.tcl``). The 64% cap covers the
whole of each band, nine rectangles in all.

Four placements were compared at 4 threads, each judged at placement:

.. list-table::
   :header-rows: 1

   * - trial
     - floorplan
     - slow setup at placement
     - result
   * - 1
     - release 1.2's: bands beside the SRAMs only, candidate SRAMs on the south edge
     - +0.536 ns (8 threads)
     - band 1's links spread north-east with no cap over them
   * - 2
     - bands reaching east, candidate SRAMs centred between the bands
     - -1.217 ns, stopped by the timing bar
     - the phase difference's multiplier was split between the stack and the north,
       near the register file
   * - A
     - bands reaching east, candidate SRAMs on the south edge
     - +0.738 ns
     - kept
   * - B
     - as A, with the loop unit's registers held to a region in the centre channel
     - +0.668 ns
     - the placer left the region empty and put the loop unit at the east edge, so the
       region was dropped

The loop unit is left to the timing-driven placer. In trial A it lies between the bands'
east reach and the return generator, where its rate writes to the return meet the
links' dumps, and not in the centre channel. ``make derivative-regions`` reports the
bands on the placed design::

    PASS band 0: 338057 um2 of cells in 812752 um2, 41.6% against a cap of 64%
    PASS band 1: 450325 um2 of cells in 1064666 um2, 42.3% against a cap of 64%
    link 0: 913 of 1765 registers (51.7%) in band 0
    link 1: 447 of 1765 registers (25.3%) in band 0
    link 2: 1109 of 1765 registers (62.8%) in band 1
    link 3: 730 of 1765 registers (41.4%) in band 1

The rest of each link's registers lie between the bands, beside the SRAMs of links 1 and
2. The picture of the placed design by unit is ``doc/img/layout_placed_4link.png`` (``make
derivative-picture-placed``).

Grid
----

Two links to a band is the load that release 1.2's band 0 already carried, so both bands
keep its TopMetal2 pitch of 37.8 um, and the straps run the full core width over each
band's height, so they also cover the bands' east reach. No Metal5 strap enters the
bands, so the sample broadcast keeps its tracks. The drop below stays under a quarter of
its limit, so the grid was not changed further.

Flow
----

The flow is the grade's (``flow/xpdr4link``): 20 balanced scan chains on the same pads,
the clock tree with its trunk, 40 spare sets with a flop each placed before routing, the
held-net repair, setup repaired to 0.1 ns, hold at the fast corner on that corner's own
extraction, and the timing bars at placement and after the tree. The constraints are
release 1.2's with the bound of two periods (17.39 ns) on the net from MBIST's enable to
the seven ``A_BIST_EN`` pins (``constraints/xpdr4link_func.sdc``). The layout was
routed with 0 router violations and 0 antenna nets, and it came out the same when it was
built again in a folder of its own (final DEF SHA-256 ``a66607f0...`` both times).

Bench at four links
-------------------

The locked bench with ECO 1's and ECO 2's bench patches passed 11 of its 12 runs at four
links. ``irq_sources`` failed with 19 errors, the first::

    BENCH FAIL [436800000] bench: model's results_ready and ERRORS in cycle 50209 for IRQ_CLEAR
    strobe 0 cycles from pass_done: got 0x20, expected 0x0

At four links a scoring pass lasts 1,075 cycles instead of 819, as the specification
requires (256 cycles a link). The run plans its writes with offsets made for three
links, so an ``IRQ_CLEAR`` meant to land before the next epoch landed 63 cycles after it,
and that epoch's pass set ``results_ready`` again. Two MBIST cases found a pass still
running and ended 166 to 167 cycles later than planned. The ``irq`` pin matched the model
in every judged cycle, and release 1.2's RTL with ``NUM_LINKS`` 4 gives the same log, so
the fault is in the bench (design review D6). ``derivative/bench.patch`` changes that
run's schedule alone: the ``IRQ_CLEAR`` lands at the earlier of 1,000 cycles after the
pass and 100 cycles before the next epoch, the W1C 600 cycles before it, a drained MBIST
that ends after its epoch waits one epoch more, and ``adc_clk`` is held low once for
about 2.35 us in each of the two MBIST loops, so that the MBIST start falls clear of a
pass. The last of these moves when samples arrive, not what they are; every write, read
and check stays. The twelve runs pass on the derivative, ``make derivative-bench-r12``
passes them on release 1.2's sources at three links, and ``make derivative-bench-case``
shows release 1.1's RTL failing.

The workload, counted from reset, took 49,825 cycles, 174 under the goal of 49,999.
Release 1.2 took 44,840, and the difference of 4,985 cycles is the fourth link's 13-word
setup burst, the only frame added at four links. The read-back takes link 0's four words
as before, and MBIST clears the seven macros in parallel in the same time as six. The
PPS train of the run spans 2,600 samples (about 7,480 cycles) at any link count. No bench
patch was needed for the workload.

Run L, the pre-run
------------------

Before the whole run, the derivative's sign-off and scripts ran on the project's own
build of the same layout: ``signoff run signoff/xpdr_4link.toml -j 5`` under the
scheduler (18:55 to 20:07, 73 minutes, at most 24,176 MB), then each step of ``make
signoff-scripts-xpdr_4link``, the stricter antenna deck (0 markers in 31 categories) and
the release 2.0 checksums. Run L ended SIGNOFF FAIL on ``record`` alone, since
``runs/signoff.csv`` had no row for the derivative yet, with ``electrical`` open on the
``spi_miso`` row. Two script steps needed run L's results before they could pass: the
corner table, whose slow-corner setup in func and mbist differs by 41 ps from the
sign-off's (cause below, now in ``derivative/corner_causes.tsv``), and the scheduler's
peak for the derivative, 25,500 MB after run L. Run M then held 25,893 MB, so the peak is
now 27,200 MB (commit after run M). Both are below the 26 to 29 GB expected, and a pair
with a three-link run would still need about 50 GB, so the derivative runs alone.

Run M
-----

Run M is ``make signoff SIGNOFF_CONFIGS=xpdr_4link SIGNOFF_FLAGS=--record`` on a clean
checkout of commit df8e3bf in a folder beside the project's own, so that the lock was
compared in the same run. The build folder was a copy of the project's, without its
sign-off results, so every layout stage found its inputs unchanged and the derivative's
layout is the one of run L. ECO 1's and ECO 2's parasitics, which lay in the sign-off
folders left out of the copy, were extracted again inside the run, and ECO 1 and ECO 2
were redone on them. The command started at 20:13:47 and ended with exit status 0 at 21:31:23, after 1 hour
18 minutes. The
derivative's sign-off run took 67 minutes (20:14 to 21:20), 3,963 s of it up to the end
of DRC, and held at most 25,893 MB; the machine used at most 31.1 GB, with CI running
beside it for 14 minutes, kept at least 17.2 GB available and never swapped. The run
ended::

    SIGNOFF OPEN xpdr_4link (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record
    PASS  lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, antenna 1 of 1
    PASS  placement 3 of 3, equiv 6 of 6, grid 11 of 11, crossings 14 of 14, parasitics 3 of 3
    PASS  bench 17 of 17, corners 15 of 15, slack 60 of 60, coverage 3 of 3, constrained 26 of 26
    PASS  clocks 27 of 27, exceptions 3 of 3, sdc 31 of 31, power 5 of 5, lvs 25 of 25
    PASS  macros 17 of 17, rtl 7 of 7, ir 2 of 2, routing 6 of 6, gatesim 24 of 24
    PASS  mutants 2 of 2, drc 3 of 3 (863 rules and density, 0 markers), goals 5 of 5
    OPEN  electrical   19 of 28 items passed, 534 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The nine capacitance items are the ``spi_miso`` ``tool:`` row, the only pin over its
limit in each::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/shift/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04)
    fail capacitance/mbist/typ_1p20V_25C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)
    fail capacitance/mbist/fast_1p32V_m40C: 1 pins over; worst u_pad_spi_miso/pad 1.024e+04 fF (at most 1e+04)

Every figure of run M equals run L's. Coverage is 99.62% of lines and 99.12% of
branches; 29 of 30 mutants and 16 of 20 in control logic were caught; the rtl check
leaves 442 of 39,570 compare points on 20,000 random cycles. The stricter antenna deck
gave 0 markers in 31 rule categories on the derivative's GDS, and ``make pad-load`` gave
10.00 pF on ``spi_miso`` at every corner.

The project's scripts then ran inside the same command: scan shift through all 20 chains
with ``irq`` in shift, the reset unknowns, the drop report, the closure report, the
floorplan check (utilization 52.98%, 19 pad rules, seven macros faced as planned),
equivalence of the final netlist, the irq arrivals, the corner table, the timing bar,
the band utilization, the bench patch at three links and on release 1.1, the short
LEAVE, the MBIST enable and the held nets, each with its bad case where it has one.
Then the checksums of release 1.0 (commit 7bb8edf), release 1.1 (a32820b), release 1.2
(e10c36c) and release 2.0 (c2344c3) held, the rebuilt ECO 1 and ECO 2 included, and each
bad case was rejected::

    eco1-checksums: release 1.0's layout equals commit 7bb8edf's
    eco2-checksums: release 1.1's layout equals commit a32820b's
    release12-checksums: release 1.2's layout equals commit e10c36c's
    release20-checksums: release 2.0's layout equals commit c2344c3's

The drop report's, the backend checks', the pad loads' and the closure report's cases
closed the command.

CI (``.ci/run``) passed on a clean clone of df8e3bf with an empty HOME in 824 s (13
minutes 44 seconds), beside run M. With the derivative's bench file it passed again on a clean clone of
6aca4b6 in 721 s, on an otherwise idle machine.

Setup and hold per mode and corner
----------------------------------

Release 1.2's figures are run K's rerun of run H's layout (the same final DEF), since
run H's own report is not kept.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, release 1.2
     - setup, release 3.0
     - hold, release 1.2
     - hold, release 3.0
   * - func
     - slow
     - +0.585
     - +0.616
     - +0.177
     - +0.320
   * - func
     - typical
     - +3.662
     - +3.545
     - +0.114
     - +0.201
   * - func
     - fast
     - +5.131
     - +5.041
     - +0.072
     - +0.122
   * - shift
     - slow
     - +1.367
     - +1.449
     - +0.177
     - +0.320
   * - shift
     - typical
     - +3.962
     - +3.978
     - +0.114
     - +0.201
   * - shift
     - fast
     - +5.238
     - +5.242
     - +0.070
     - +0.122
   * - mbist
     - slow
     - +0.585
     - +0.616
     - +0.177
     - +0.320
   * - mbist
     - typical
     - +3.662
     - +3.545
     - +0.114
     - +0.201
   * - mbist
     - fast
     - +5.131
     - +5.041
     - +0.072
     - +0.122

The worst setup path runs from link 0's ``epoch_state[77]`` across the die to the return
generator's ``baseband[6]``; the worst hold is scan data into the register file's
``request[1]`` at the fast corner.

Flow against sign-off
---------------------

``make derivative-corner-timing`` extracts the final layout with the flow's own engine,
one corner a session:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - flow setup
     - sign-off setup
     - flow hold
     - sign-off hold
   * - func slow
     - +0.5750
     - +0.6164
     - +0.3076
     - +0.3198
   * - func fast
     - +5.0391
     - +5.0413
     - +0.1207
     - +0.1217
   * - shift slow
     - +1.4389
     - +1.4487
     - +0.3077
     - +0.3198
   * - shift fast
     - +5.2476
     - +5.2416
     - +0.1207
     - +0.1217
   * - mbist slow
     - +0.5750
     - +0.6164
     - +0.3076
     - +0.3198
   * - mbist fast
     - +5.0391
     - +5.0413
     - +0.1207
     - +0.1217

All differences are within 25 ps but slow-corner setup in func and mbist, at -41 ps.
Both time the same 62-stage path. The flow's data arrival is 21 ps later and its
required time 20 ps earlier, from its extraction and delay calculation on the path's
long nets and on the capture clock, so the flow errs on the safe side.

Size, power and drop
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 3.0
   * - cells synthesized (sign-off count)
     - 56,005
     - 68,760
   * - cells placed and routed
     - 70,239
     - 90,118
   * - cell area
     - 1,247,837 um2
     - 1,571,512 um2
   * - utilization, routed (sign-off)
     - 62.2%
     - 63.2%
   * - wire length
     - 5.31 m
     - 7.03 m
   * - virus power
     - 34.88 mW
     - 39.06 mW
   * - clock power
     - 7.71 mW
     - 10.22 mW

``make ir-report`` scales the drop files to 1.25 times the virus power:

* VDD worst 0.338% (4.06 mV), VSS worst 0.393% (4.71 mV), against 2%.
* Clock cells: worst 0.338% on VDD (``clkbuf_leaf_268``) and 0.388% on VSS
  (``clkbuf_leaf_52``) of 2,977 clock buffers, inverters and gates, against 1.5%.

The maps are ``doc/img/ir_vdd_4link.png`` and ``doc/img/ir_vss_4link.png``, copied from
``build/ir_4link``, where ``make ir-report`` writes them.

The MBIST enable reaches the seven ``A_BIST_EN`` pins at 4.61 to 7.19 ns at the slow
corner (``make derivative-mbist-enable``), slack 10.204 ns against 17.39 ns.

Release run
-----------

With run M's rows committed (commit 1379252), ``signoff run signoff/xpdr_4link.toml
--release -j 4 --out build/signoff/release30`` ran once on run M's checkout and build,
from 21:34:25 to 22:22:03 (48 minutes). It ended::

    SIGNOFF FAIL xpdr_4link (not signed off): 29 passed; failed: electrical; not applicable: frozen,
                 rebuilt, levels, faults
    FAIL  electrical   19 of 28 items passed, 1091 s
    PASS  record       20 of 20 items passed, 0 s

Every other check passed with the same item counts as in run M, ``record`` compared 20
figures against run M's rows, and ``electrical`` failed on the nine capacitance items of
the ``spi_miso`` row, which a release does not let stay open.

What failed or went unchecked
-----------------------------

* The ``spi_miso`` ``tool:`` row stays open, so release 3.0 is not signed off.
* Mutants: survivors 95 (the loop unit's ``last_link[0]`` inverted), 96 (link 1's dump
  memory ``request_we`` stuck at 0) and 107 (the age counter's saturation term) are new
  at four links, beside 18 and 94 of the earlier releases. After the release run a new
  bench file, ``tb/derivative_tb.sv``, became the derivative's bench top around the
  locked bench (``derivative/design.patch``). It decodes the SPI frames at the pins and
  checks that a host half of a dump SRAM reads back unless a dump of its word came
  between, and that ``LOOP_LATENCY`` reads 0 or at least 24. It fails on hand-made
  copies of mutants 96 and 107 (``host_collisions`` and ``loop_latency``) and passes the
  twelve runs on the derivative (17 of 17). A ``signoff run --only mutants`` on the
  derivative's configuration then caught 96 and left 18, 94, 95 and 107 (446 s). Mutant
  95 changes no pin in any of the twelve runs, since each rate carries its own apply
  index, and 107 as drawn touches link 3's counter, which no run reads; both would need
  new stimulus, which the locked bench does not give. None of this is in run M or the
  release run.
* ``mbist_faults`` never faults link 3's dump SRAM (design review D7). No test covers it.
* The loop unit is not held to the centre channel (trial B above).
* About half of each link's registers lie outside its band, between the bands.
* The MBIST enable's bound stays at two periods, as in the grade; the layout meets one
  period (design review D9), but no check holds it there.
