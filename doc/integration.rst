Integration notes
=================

Molfetta-XPDR is delivered as a whole chip, so integration means the board and the
test program. These notes give what they must provide and what they can rely on. Pins,
registers and formats are in the Molfetta-XPDR interface, and behaviour is in the
Molfetta-XPDR specification.

These notes describe releases 1.4, 2.2 and 3.2, the three configurations as they build
now. They are releases 1.3, 2.1 and 3.1 with the core ring's two TopMetal2 lines 5.0 um
apart in place of 3.0 um, as the kit's rule TM2.bR asks (release history). Their cells,
placement, signal and clock wiring and netlists are those of releases 1.3, 2.1 and 3.1
(in the derivative ten hold buffers have swapped names in pairs); only the supply grid
above Metal5 moved (run record "TopMetal2 ring"). So every figure
below that names release 1.3, 2.1 or 3.1, or runs N, O, P, Q, R or S on their layouts,
holds for release 1.4, 2.2 or 3.2. Sign-off runs T, U and V judged the new layouts:

* release 1.4, three links at 115 MHz, judged by run T (runs N and S judged release
  1.3);
* release 2.2, the 125 MHz grade, judged by run U (runs O and R judged release 2.1), see
  125 MHz grade (release 2.1) below;
* release 3.2, the four-link derivative, judged by run V (run Q judged release 3.1), see
  Four-link derivative (release 3.1) below.

Runs T, U and V gave the figures of runs S, R and Q: setup, hold and power equal to the
last digit, and the same drop (run record "TopMetal2 ring").

What these notes say without naming a release holds for releases 1.3 and 1.4, and the
grade and the derivative differ from them only where their sections say. All have
release 1.2's function with the rate mends of release 1.3 (Function since release 1.0
below).

Releases 1.0 to 3.0 are earlier layouts: release 1.0 is that of sign-off run F, releases
1.1 and 1.2 are ECOs on its database, release 2.0 is the first 125 MHz grade and release
3.0 the first four-link derivative (release history). They, their ECO scripts and their
checksums rebuild at commit d7c1657, not from this checkout. A figure below names the
run that made it. Where a figure comes from one of those layouts it names its release:
runs D and F are of release 1.0's layout (run D, at commit a8b4a30, has the RTL, pad
ring, die, placement and scan chains of run F), run H of release 1.2's. Such a figure
was not measured again on the delivered releases. Figures marked *placement* come from
``make place`` and ``make derivative-place`` on this checkout, whose sources,
constraints and flow settings equal those of commit 4758ee4, and from ``make scan-sim``
on those placed netlists.

Function since release 1.0
--------------------------

Epoch hold (from release 1.1). An epoch sample that arrives while a pass runs or while
MBIST runs is neither scored nor latched by the links or the return, so the pass in
progress finishes on the phases of its own epoch, and an armed return realignment
waits for the next epoch sample that is not held. ``ERRORS.epoch_overrun`` is set. In
release 1.0 such an epoch was latched by every enabled link and the return, so the
links not yet differenced in that pass took its phases, and an armed realignment took
it. The host rule is the same in every release: keep epochs more than a pass apart
(``EPOCH_PERIOD`` of at least 2,048 samples). The ``ID`` register reads 0x5850_4452 in
every release, so software cannot tell releases apart by a register; ``LINK_COUNT``
tells the derivative.

Interrupt (from release 1.2). ``irq`` is high while ``STATUS.results_ready`` or any
``ERRORS`` bit is set, and low when all of them are clear, so a fault such as an epoch
held during a pass reaches the host without a poll. In releases 1.0 and 1.1 ``irq`` was
``STATUS.results_ready`` alone. ``IRQ_CLEAR`` and the W1C clear of ``ERRORS`` keep their
meaning, so the host lowers ``irq`` by clearing every source it finds set. The ``clk``
rise at which each source changes, and ``irq`` with it within its 8 ns bound, is given
in the specification (Interrupt).

Glitch. The OR that makes ``irq`` has no register, so ``irq`` can pulse low when one
source clears at the same ``clk`` rise at which another sets, for example when an
``IRQ_CLEAR`` takes effect as an ``ERRORS`` bit sets. In release 1.2 the OR was built
from spare gates in metal alone; from release 1.3 synthesis builds it, still without a
register. The host must therefore:

* treat ``irq`` as a level;
* write 1 only to the ``ERRORS`` bits that it read as set, because a write of 1 also
  clears a bit that set after the read;
* after each ``IRQ_CLEAR`` or ``ERRORS`` write, read ``STATUS`` and ``ERRORS`` again
  before it leaves its handler, and handle what it finds, because a source that set
  meanwhile keeps ``irq`` high with no new rising edge;
* sample ``irq`` after a clearing write no earlier than 100 ns after ``spi_cs_n``
  rises. The clear acts up to five ``clk`` rises after the SCK rise of the word's last
  bit and the pin settles within the 8 ns bound after that, about 65 ns in all at the
  slow corner;
* on an edge-triggered input, count no pulses, because an edge shows only that some
  source may be set.

In every release ``IRQ_CLEAR`` also clears the flag of a pass that ended after the host
last read ``STATUS``, so a host that must see every epoch compares ``EPOCH_COUNT`` with
the epochs it has read.

Rates (from release 1.3). The carrier loop adds the ``CARRIER_RATE_INIT`` that the link
took at its enable (specification, Loop filters), so a new initial rate written while
the link runs is used from the link's next start, once it is enabled again or its reset
ends. A link and the return put new rates into use only on the sample whose index equals
their apply index, across a sample-path reset too (specification, Rates and their apply
sample). In releases 1.0 to 3.0 a write of ``CARRIER_RATE_INIT`` while the link ran
moved its carrier at the next loop update, and a sample-path reset just before the apply
sample, with the next rate write in the gap, made a period run on later rates.

Test. In scan shift ``irq`` follows the five ``ERRORS`` flops as well as the
results-ready flop (see Scan).

Spare cells. Each delivered layout has 40 spare sets, named ``spare_00`` to
``spare_39``. Each holds a ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_4``,
``sg13g2_buf_4``, ``sg13g2_mux2_2``, ``sg13g2_a21oi_2`` and a reset flop
(``sg13g2_dfrbpq_1``), with a ``sg13g2_tielo`` holding every input low, so a later
change that needs a register can be made in metal. The sets are placed after the clock
tree and before routing, so they appear in the netlist, the DEF, the GDS and LVS, and
they are marked do-not-touch. Sixteen stand on a grid over the core, four in the band
of each of links 0 to 2, and six each over the loop unit and the phase measurement
(specification, Spare cells). The flop's clock, data and reset are tied low; it is in
no scan chain, and a register made from it stays outside scan. Releases 1.1 and 1.2
had 40 sets without the flop, and release 1.2's OR used six of their gates.

125 MHz grade (release 2.1)
---------------------------

Release 2.1 is the 125 MHz grade: release 1.3's function laid out anew from synthesis
with ``clk`` at 8.0 ns (run records "125 MHz grade" and "Releases 1.3, 2.1 and 3.1").
The die, pad ring, pad order, bond pads, seal ring, pins, register map, modes and every
pin-level cycle count are release 1.3's, so the board and the test program change only
where this section says. The layout, placement and routing are new, and its GDS, LEF,
netlist and timing models are its own (``make handoff HANDOFF_LEVEL=grade``).

Clock. ``clk`` runs at up to 125 MHz (8.0 ns), MBIST with it. ``adc_clk`` and
``dac_clk`` stay at 40 MHz, ``spi_sck`` at up to 10 MHz and scan shift at 20 MHz; the
board budgets of the pin table below hold unchanged. A ``pps`` pulse must stay high
for two ``clk`` periods, 16 ns.

Durations at 125 MHz, counted in ``clk`` cycles as in the 115 MHz parts:

.. list-table::
   :header-rows: 1

   * - figure
     - 115 MHz parts
     - 125 MHz grade
   * - MBIST, March C- on all six macros in parallel (5,120 cycles)
     - 44.5 us
     - 41.0 us
   * - MBIST freeze from the start write, no pass running (5,130 cycles)
     - 44.6 us
     - 41.0 us
   * - MBIST freeze with a pass to finish first (up to 5,949 cycles)
     - 51.7 us
     - 47.6 us
   * - pass per epoch, from the epoch sample to its last cycle (819 cycles)
     - 7.12 us, 285 samples
     - 6.55 us, 262 samples
   * - pass against the shortest epoch (2,048 samples)
     - 13.9%
     - 12.8%
   * - ``irq`` settled after a clearing frame's last SCK rise
     - about 65 ns
     - about 62 ns

The host still samples ``irq`` no earlier than 100 ns after ``spi_cs_n`` rises. Each
MBIST macro runs the same March in parallel, so the time per macro is the time of the
whole run.

Power. On the power-virus workload the grade draws 37.53 mW (sign-off runs O and R),
against 36.15 mW for release 1.3 at 115 MHz (runs N and S). At 1.25 times that load the
worst static drop is 0.307% on VDD and 0.306% on VSS, and 0.307% at the worst of its
2,108 clock buffers, inverters and gates (``make ir-report`` on run R; release 1.3 on
run S: 0.297%, 0.273% and 0.297%), against the 2% and 1.5% bars. The supply pads, their
order and the bonding are unchanged.

Spare cells. The grade's 40 spare sets are those of release 1.3 (Function since release
1.0), at the points of its own layout.

Test. Scan shift, the 20 chains, their clocks and the scan pins are release 1.3's, but
the chains' lengths and order are those of the grade's own layout: take the chain table
from ``test/scan_chains.txt`` of the grade's hand-off. ``irq`` in shift follows its
source flops as in release 1.3 (see Scan).

Bench. The locked bench's ``irq_sources`` run plans its SPI frames in ``clk`` cycles
for 8.695 ns and fails at 8.0 ns on its own schedule, with ``irq`` matching the model
in every judged cycle (design review, 125 MHz grade, G14). The grade's bench patch
places those writes in time, and with it all twelve runs pass at 8.0 ns (sign-off run
R). A host that plans its own SPI traffic in ``clk`` cycles should do the same.

Four-link derivative (release 3.1)
----------------------------------

Release 3.1 is release 1.3's function with ``NUM_LINKS`` at 4 and ``clk`` at 115 MHz
(8.695 ns), laid out anew from synthesis on a larger die. It holds seven SRAM macros: a
512x64 dump SRAM for each of the four links, candidate SRAM A for links 0 and 1,
candidate SRAM B for links 2 and 3, and the 256x64 results SRAM. Its sources are release
1.3's with the derivative's patches applied, which ``make derivative-source`` writes to
``build/derivative/src``. Its GDS, LEF, netlist and timing models are its own, and
``make handoff`` also gathers them into ``build/handoff_4link``
(``HANDOFF_LEVEL=derivative``). Pins, pad cells, clocks, board budgets, the SPI frame
and the result format are release 1.3's, so the board and the test program change only
where this section says. ``ID`` still reads 0x5850_4452, and software tells the
derivative by ``LINK_COUNT``, which reads 4. Run Q is its sign-off run; run L, named
once below, is release 3.0's pre-run (run record "Release 3.0 run"), on the earlier RTL
and layout.

Die and pads. The core is 2014.08 x 2014.74 um and the die 2734.08 x 2740.50 um (7.49
mm2), against a core of 1833.60 x 1833.30 um and a die of 2553.60 x 2559.06 um in
releases 1.3 and 2.1. The ring holds the same 70 pad cells in the same order and
orientation on each edge, with seal ring and fill, and the pads are again spread evenly
along each edge. The bond pad pitch is 116 or 117 um on the west and east edges and 123
or 124 um on the south and north edges, where releases 1.3 and 2.1 have 106 or 107 um
and 112 or 113 um. The bond pads' centres lie 105 um inside the west and south edges, at
x = 2629 um on the east edge and at y = 2635 um on the north edge. Along each edge they
lie as below, in um from the die's lower-left corner (*placement*). The pad at each
position is that of the pad table (Pads), so the supply table holds as it stands.

.. list-table::
   :header-rows: 1

   * - position
     - west, top to bottom (y)
     - south, west to east (x)
     - east, bottom to top (y)
     - north, east to west (x)
   * - 1
     - 2362
     - 382
     - 378
     - 2352
   * - 2
     - 2245
     - 505
     - 495
     - 2229
   * - 3
     - 2129
     - 628
     - 612
     - 2106
   * - 4
     - 2012
     - 751
     - 728
     - 1983
   * - 5
     - 1895
     - 874
     - 845
     - 1860
   * - 6
     - 1779
     - 997
     - 962
     - 1737
   * - 7
     - 1662
     - 1121
     - 1079
     - 1613
   * - 8
     - 1545
     - 1244
     - 1195
     - 1490
   * - 9
     - 1429
     - 1367
     - 1312
     - 1367
   * - 10
     - 1312
     - 1490
     - 1429
     - 1244
   * - 11
     - 1195
     - 1613
     - 1545
     - 1121
   * - 12
     - 1079
     - 1737
     - 1662
     - 997
   * - 13
     - 962
     - 1860
     - 1779
     - 874
   * - 14
     - 845
     - 1983
     - 1895
     - 751
   * - 15
     - 728
     - 2106
     - 2012
     - 628
   * - 16
     - 612
     - 2229
     - 2129
     - 505
   * - 17
     - 495
     - 2352
     - 2245
     - 382
   * - 18
     - 378
     -
     - 2362
     -

Link 3. The fourth link's registers, which read zero and ignore writes at three links
(interface, Chip registers), are live: its page at 0x01C0, its dump window at 0x1C00,
``CTRL`` bit 7 (its soft reset), ``STATUS`` bit 3 (its ``link_busy``) and
``MBIST_STATUS`` bit 11. They behave as those of links 0 to 2, and ``RETURN_CTRL`` can
select link 3 as the return link.

Candidates and results. Candidate SRAM A holds links 0 and 1 as before. Candidate SRAM B
holds link 2 at words 0 to 255 and link 3 at words 256 to 511, so link 3's candidates
are written at 0x2600 to 0x27FF. A pass scores the four links back to back at 256 cycles
each after the 48-cycle fill, so it ends 1,075 cycles after its epoch sample (48 + 4 x
256 + 3) where three links take 819. Host access to the candidate SRAMs is refused up to
the pass's last candidate read, 256 cycles later than at three links. Each pass writes
16 result words, four per link, so the 256-word results ring holds exactly 16 epochs,
and after a measurement reset ``RESULT_PTR`` reads 16 times ``EPOCH_COUNT``, modulo 256.

Durations at 115 MHz, counted in ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 3.1
   * - pass per epoch, from the epoch sample to its last cycle
     - 819 cycles, 7.12 us, 285 samples
     - 1,075 cycles, 9.35 us, 374 samples
   * - pass against the shortest epoch (2,048 samples)
     - 13.9%
     - 18.3%
   * - MBIST freeze with a pass to finish first, at most
     - 5,949 cycles, 51.7 us
     - 6,205 cycles, 54.0 us

MBIST. March C- runs on all seven macros in parallel, so a run still takes 5,120 cycles
(44.5 us) and the freeze 5,130 cycles when no pass runs. A start during a pass waits for
the pass to drain first, which lengthens the freeze as the table gives. Every macro is
zero after a run, and a passing run still reads 0x0000_0001.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bit
     - fail of
   * - 8, 9, 10, 11
     - dump SRAM of link 0, 1, 2, 3
   * - 12
     - candidate SRAM A (links 0 and 1)
   * - 13
     - candidate SRAM B (links 2 and 3)
   * - 14
     - results SRAM

The bench's ``mbist_faults`` run plants faults in four runs of three macros each
(``MBIST_STATUS`` 0x0701, 0x3101, 0x5201 and 0x6401 in run L) and never in link 3's dump
SRAM, so no run has shown bit 11 set by a fault.

Power. On the power-virus workload the derivative draws 38.22 mW, 9.23 mW of it in the
clock and 10.24 mW in the pads (run Q), against 36.15 mW for release 1.3 (runs N and
S). The drop at 1.25 times that power is at most 0.350% on VDD and 0.344% on VSS, and
0.350% at the worst of its 2,722 clock buffers, inverters and gates (``make
ir-report`` on run Q).

Workload. The bench's ``workload`` run takes 49,825 ``clk`` cycles at four links (run
Q), against the goal of 49,999 and release 1.3's 44,840. The fourth link's setup burst
is the only frame it adds.

Bench. The locked bench's ``irq_sources`` run places its clearing writes and MBIST
starts for an 819-cycle pass. The derivative's bench patch moves them clear of the
longer pass, and with it all twelve runs pass at four links on both netlists (run Q,
gatesim 24 of 24). A host that plans its SPI traffic in ``clk`` cycles from a pass must
allow for the longer pass.

Test. Scan shift keeps the 20 chains, their clocks and their scan pins, but their
lengths are new. Chains 0 to 17 hold 664 or 665 flops, chain 18 holds 433 and chain 19
holds 91, 12,487 in all, so a full load takes 665 shift cycles on ``clk``
(*placement*). Take the chain table from ``test/scan_chains.txt`` of the derivative's
hand-off. ``irq``'s six source flops lie in two chains: the results-ready flop and
``ERRORS`` bits 0 and 1 in chain 12, from the 493rd to the 502nd flop after its scan
input ``adc_q[2]``, and ``ERRORS`` bits 2 to 4 in chain 14, from the 435th to the 449th
flop after ``adc_q[4]`` (*placement*). ``make scan-sim`` on the placed netlist compared
``irq`` in 292 shift cycles, 104 of them high, with no miss (see Scan).

Spare cells. The derivative's 40 spare sets are those of release 1.3 and stand at the
same kinds of points: on the core grid, four in the bands of links 0 to 2, and over the
loop unit and the phase measurement. Link 3's band has no set of its own.

Keep-out. The north-east keep-out is again a sixth of the core width on a side, rounded
up to whole rows. It spans x = 2037.66 to 2374.08 um and y = 2041.20 to 2377.62 um,
336.42 um on a side, and meets the core's north and east edges (*placement*).

Hand-off views
--------------

``make handoff`` gathers every view into ``build/handoff`` and writes
``MANIFEST.txt`` there, with the size and SHA-256 of each file. It reuses the layout
databases and the last whole sign-off run, and fails if a view is missing or if that
run read another layout or other constraints, so ``make signoff`` must come first.
By default it gathers release 1.3's views and then release 3.1's into
``build/handoff_4link``; ``HANDOFF_LEVEL=grade`` gathers release 2.1's and
``HANDOFF_LEVEL=derivative`` release 3.1's alone. The views are the same for each
release. ``make handoff`` has not yet run on releases 1.3 to 3.1; each needs a whole
``make signoff`` in the same build first. For releases 1.0 to 1.2 it gathered 35 files
each at earlier commits (runs G and H), and releases 1.0 to 3.0 gather theirs at commit
d7c1657. The netlist, DEF, GDS and LVS of every delivered release hold the 40 spare
sets.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 12 20

   * - file
     - contents
     - corner and mode
     - made by
     - use at integration
   * - ``xpdr_chip.gds``
     - the layout, with seal ring and metal fill
     - all
     - ``make finish``
     - mask data, bond diagram
   * - ``xpdr_chip.lef``
     - outline 2553.60 x 2559.06 um (2734.08 x 2740.50 um in release 3.1), the 52
       signal pins on Metal5 and the 4
       supply pins on TopMetal2 at their 70 x 70 um bond pads, every routing layer
       blocked
     - all
     - ``make views``
     - package and bond planning
   * - ``xpdr_chip_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the chip at its pins
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C), with the
       I/O at 3.0, 3.3 and 3.6 V, in functional mode
     - ``make views``
     - board timing
   * - ``xpdr_chip.v``
     - the final netlist, pads, bond pads and filler cells included
     - all
     - ``make finish``
     - gate-level simulation, test patterns
   * - ``xpdr_chip.spef``
     - parasitics of the routed chip, without the pad-to-bond-pad nets
     - one extraction, not scaled by corner
     - ``make views``
     - timing and simulation with delays
   * - ``xpdr_chip_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the constraints of each mode as the timer wrote them
     - one mode each
     - ``make views``
     - board budgets, tester timing
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - the five worst paths of each path group
     - func, shift and mbist at the slow, typical and fast corners
     - ``make signoff``
     - margins at the pins
   * - ``timing/summary.txt``
     - worst slack of every timing item, with its path
     - as above
     - ``make handoff``
     - overview
   * - ``ir/ir_VDD.png``, ``ir/ir_VSS.png``, ``ir/ir_report.txt``
     - static drop map of each core rail on the virus workload, and the worst drops
       at 1.25 times its power
     - virus workload
     - ``make ir-report``
     - supply planning
   * - ``ir/clock_cells_VDD.tsv``, ``ir/clock_cells_VSS.tsv``
     - drop at each clock buffer, inverter and gate (2,192 in release 1.3, 2,108 in
       release 2.1, 2,722 in release 3.1, runs S, R and Q)
     - virus workload
     - ``make ir-report``
     - supply planning
   * - ``test/scan_chains.txt``
     - each chain's clock, length, scan-in pin and last flop
     - shift
     - ``make place``
     - test program

The timing reports are the sign-off's own, copied from the sign-off run. The SPEF is the
router's extraction without the 52 nets between the I/O cells' pad pins and their bond
pads, and the timing models are written from it. The router's extraction gives those
nets capacitance on the pad pin's own shapes, which the pad's Liberty already holds and
the sign-off's extraction leaves out, so they are dropped to match the sign-off. The
flow's own timing reports after routing still carry them. In release 1.0 that was about
1.6 pF a net, and there the 19 ns bound from the ADC pins into the first scan flops of
the ``clk`` chains missed by 2.23 ns, where sign-off run D met it with 0.82 ns to spare
(run D); these paths carry data only in scan shift. Neither figure was read on the
delivered layouts.

Pads
----

The ring holds 70 pads, 18 on the west and east edges and 17 on the south and north
edges. The table lists them in the order of placement, counterclockwise round the die,
with the centre of each bond pad along its edge in um from the die's lower-left corner
(*placement*; run D gave the same positions for release 1.0). The north order, new in
release 1.3, puts no DAC pad in the middle slot (north 9). The bond pads' centres lie
105 um inside the west and south edges, at x = 2448 um on the east edge and at
y = 2454 um on the north edge. Release 2.1 has the same ring; release 3.1 has the same
order on its larger die (Four-link derivative).

.. list-table::
   :header-rows: 1

   * - position
     - west, top to bottom (y)
     - south, west to east (x)
     - east, bottom to top (y)
     - north, east to west (x)
   * - 1
     - ``adc_i[9]`` 2186
     - ``adc_q[6]`` 376
     - ``dac_i[9]`` 373
     - VDD 2177
   * - 2
     - ``adc_i[8]`` 2079
     - ``adc_q[5]`` 489
     - ``dac_i[8]`` 480
     - ``dac_q[6]`` 2065
   * - 3
     - VDD 1973
     - ``adc_q[4]`` 601
     - IOVDD 587
     - ``dac_q[5]`` 1952
   * - 4
     - ``adc_i[7]`` 1866
     - VDD 714
     - ``dac_i[7]`` 693
     - ``dac_q[4]`` 1840
   * - 5
     - ``adc_i[6]`` 1759
     - ``adc_q[3]`` 827
     - ``dac_i[6]`` 800
     - ``dac_q[3]`` 1727
   * - 6
     - ``adc_i[5]`` 1653
     - ``adc_q[2]`` 939
     - ``dac_i[5]`` 906
     - ``dac_q[2]`` 1614
   * - 7
     - VSS 1546
     - ``adc_q[1]`` 1052
     - ``dac_i[4]`` 1013
     - ``dac_q[1]`` 1502
   * - 8
     - ``adc_i[4]`` 1439
     - ``adc_q[0]`` 1164
     - ``dac_i[3]`` 1120
     - ``dac_q[0]`` 1389
   * - 9
     - ``adc_clk`` 1333
     - VSS 1277
     - ``dac_clk`` 1226
     - VSS 1277
   * - 10
     - ``adc_i[3]`` 1226
     - ``clk`` 1389
     - ``dac_i[2]`` 1333
     - ``spi_sck`` 1164
   * - 11
     - ``adc_i[2]`` 1120
     - ``rst_n`` 1502
     - ``dac_i[1]`` 1439
     - ``spi_cs_n`` 1052
   * - 12
     - IOVDD 1013
     - VDD 1614
     - IOVSS 1546
     - VDD 939
   * - 13
     - ``adc_i[1]`` 906
     - ``pps`` 1727
     - ``dac_i[0]`` 1653
     - ``spi_mosi`` 827
   * - 14
     - ``adc_i[0]`` 800
     - ``test_mode`` 1840
     - ``dac_q[9]`` 1759
     - VSS 714
   * - 15
     - ``adc_q[9]`` 693
     - VSS 1952
     - ``dac_q[8]`` 1866
     - ``spi_miso`` 601
   * - 16
     - IOVSS 587
     - ``scan_en`` 2065
     - ``dac_q[7]`` 1973
     - IOVSS 489
   * - 17
     - ``adc_q[8]`` 480
     - IOVDD 2177
     - VDD 2079
     - ``irq`` 376
   * - 18
     - ``adc_q[7]`` 373
     -
     - VSS 2186
     -

The pad cells are the kit's: ``sg13g2_IOPadIn`` on every input,
``sg13g2_IOPadOut16mA`` on ``dac_clk``, ``dac_i``, ``dac_q`` and ``irq``, and
``sg13g2_IOPadTriOut16mA`` on ``spi_miso``.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - voltage
     - pads
     - feeds
   * - VDD
     - 1.2 V (timed from 1.08 to 1.32 V)
     - 6: west 3, south 4 and 12, east 17, north 1 and 12
     - core, SRAMs, pad logic
   * - VSS
     - 0 V
     - 6: west 7, south 9 and 15, east 18, north 9 and 14
     - core, SRAMs, pad logic
   * - IOVDD
     - 3.3 V (timed from 3.0 to 3.6 V)
     - 3: west 12, south 17, east 3
     - pad drivers and receivers
   * - IOVSS
     - 0 V
     - 3: west 16, east 12, north 16
     - pad drivers and receivers

Positions are those of the pad table. Every supply pad must be bonded. The static drop
analysis feeds VDD and VSS through all six of their pads, and finds a worst drop of
0.297% on VDD and 0.273% on VSS at 1.25 times the virus power, and the same 0.297% at
the worst of the 2,192 clock buffers, inverters and gates (``make ir-report`` on run T,
as on run S for release 1.3). The virus workload draws 36.15 mW, 8.93 mW of it in the
clock and 10.80 mW in the pads (run T); in release 3.1 the shares are 9.23 mW and
10.24 mW of 38.22 mW (run Q). The core ring's VDD and VSS lines are 10 um wide, 3.0 um
apart on TopMetal1 and 5.0 um apart on TopMetal2 (releases 1.4, 2.2 and 3.2). The pads'
own current is not in the drop analysis, and
IOVDD and IOVSS were not analysed. The ADC (west) and DAC (east) edges each have
their own IOVDD and IOVSS pair, because the 21 DAC outputs switch together at 16 mA.
Neither the specification nor the sign-off sets an order in which the two supplies must
come up.

Clocks
------

* ``clk`` is the 115 MHz core clock (8.695 ns). It has no relation to the sample clock.
* ``adc_clk`` comes from the ADC at 40 MHz with the data. The chip forwards it in phase
  to the DAC on ``dac_clk``, and the DAC must capture on the rising edge.
* ``spi_sck`` runs at up to 10 MHz, idles low and may stop between frames.

The three input clocks are asynchronous to each other, and no clock is muxed on chip.
``test_mode`` and ``scan_en`` must be held low by the board for functional operation and
MBIST.

Reset and start
---------------

``rst_n`` resets the whole chip. It is asserted asynchronously and released through a
two-flop synchronizer in each of the ``clk`` and ``adc_clk`` domains, so both clocks
must run while it is released. The SPI frame logic on ``spi_sck`` is held in reset while
``rst_n`` is low and while ``spi_cs_n`` is high.

#. Hold ``rst_n`` low for at least four cycles of ``clk`` and of ``adc_clk`` with both
   clocks running, then release it.
#. Raise ``spi_cs_n`` for at least 100 ns before the first frame. The SPI frame logic
   accepts nothing until it has seen ``spi_cs_n`` high after the reset.
#. Read ``ID`` (0x5850_4452) to check the SPI path.
#. Start MBIST if the memories must be tested or cleared (see MBIST below). The SRAMs
   are not cleared by any reset.
#. Write the link settings, the epoch source and period, the return settings and the
   candidates, then enable the links.
#. Results arrive after each epoch, with ``irq`` high until ``IRQ_CLEAR`` is written.
   ``irq`` is also high while an ``ERRORS`` bit is set (Function since release 1.0).

Each domain can be reset alone from ``CTRL`` (Molfetta-XPDR specification, Resets).
A soft reset acts while its bit is 1 and ends when the host writes it back to 0.
``CTRL`` is written whole, so a write that sets one bit clears the others. Settings
registers keep their values through every soft reset, so a link whose enable bit is
still set starts again from its initial rates when its reset ends.

.. list-table::
   :header-rows: 1

   * - reset
     - how
     - clears
     - while it acts
   * - chip
     - ``rst_n`` low
     - everything but the SRAM contents
     - no SPI frame is accepted
   * - sample path
     - ``CTRL`` bit 0, held for at least one SPI word (3.2 us at 10 MHz)
     - ADC capture, both FIFOs, sample index, turnaround count, DAC outputs
     - DAC pins give zero, links see no sample, ``STATUS.sample_busy`` is 1
   * - measurement
     - ``CTRL`` bit 1
     - epoch count, pass state, result pointer, results-ready flag
     - candidate and results SRAMs read zero with ``STATUS.meas_busy``
   * - link *k*
     - ``CTRL`` bit 4 + *k*
     - the link's NCOs, accumulators, dumps, rates, epoch latch and loop integrator
     - the link's page and dump SRAM read zero with ``STATUS.link_busy[k]``
   * - SPI frame
     - ``spi_cs_n`` high
     - shift register, bit counter, ``spi_miso`` register
     - ``spi_miso`` is released

The sample-path reset must be held for one SPI word because it reaches the ``adc_clk``
side of the FIFOs through a synchronizer. Any register write gives that time.

Board timing and loads
----------------------

Budgets are at the chip's pins, against the clock pin named. Every output is timed
into 10 pF, and every input as driven by the kit's drive-4 buffer (``sg13g2_buf_4``),
because the specification gives no board driver.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - reference
     - budget at the pins
     - load
   * - ``clk``, ``adc_clk``, ``spi_sck``
     - in
     - none
     - periods 8.695 ns, 25 ns and at least 100 ns (see Clocks)
     -
   * - ``adc_i``, ``adc_q``
     - in
     - ``adc_clk`` rise
     - change 2 to 11 ns after the edge, captured on the next rise
     -
   * - ``dac_i``, ``dac_q``
     - out
     - ``dac_clk`` rise
     - output delay 0 to 10 ns (the DAC and board may take up to 10 ns of setup and
       0 ns of hold)
     - 10 pF
   * - ``dac_clk``
     - out
     - ``adc_clk``, both edges
     - each edge 0 to 10 ns after the ``adc_clk`` edge that makes it
     - 10 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - in
     - ``spi_sck`` fall
     - change 0 to 20 ns after the falling edge
     -
   * - ``spi_miso``
     - out, three-state
     - ``spi_sck`` rise
     - output delay 0 to 20 ns (valid 20 ns before the rising edge)
     - 10 pF board, 10.25 pF with the pad pin
   * - ``irq``
     - out
     - none
     - level, held until cleared. It changes within 8 ns of the clock at its source
       flop, and it can pulse low (Function since release 1.0, Glitch)
     - 10 pF
   * - ``rst_n``, ``pps``
     - in
     - none
     - asynchronous and synchronized on chip, ``pps`` high for at least two ``clk``
       periods
     -
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - static, low except in scan test
     -

Sign-off runs S, R and Q meet every budget above at the slow, typical and fast
corners: every setup and hold item of each passes. The margins at single pins were read
only on release 1.0: 2.096 ns of setup at ``irq`` at the slow corner (run F), and in
run D the least margin at an output, 0.318 ns of hold at ``dac_i[8]`` at the fast
corner.

The output pads' Liberty caps the pad pin near 2.1 pF, while their delay tables reach
10 pF. The sign-off therefore holds the output pins to the range of their tables and
does not judge their slew, so the board must keep each output's load at or below the
10 pF timed here.

``spi_miso`` release
~~~~~~~~~~~~~~~~~~~~

``spi_miso`` is driven only while ``spi_cs_n`` is low and released while it is high. The
enable of its three-state pad comes from ``spi_cs_n`` through logic alone, with no
register and no clock, so the pin turns on and off with ``spi_cs_n`` itself. In release
1.0 sign-off run D reported the turn-on after ``spi_cs_n`` falls at 6.13 ns from pin to
pin at the slow corner, into 10.25 pF; that figure was not read on the delivered
layouts. The reports do not show the release edge apart. The host must not sample
``spi_miso`` while ``spi_cs_n`` is high. If the line is not shared with other devices, a
pull resistor on the board gives it a level while it is released.

The load on ``spi_miso`` stays an open item of the sign-off. Its three-state pad's
tables end at 10 pF, and the sign-off counts the board's 10 pF plus the pad's listed
0.25 pF pin capacitance, 10.25 pF. The kit's tables already hold that capacitance: the
pad's rising transitions equal those of the two-state 16 mA pad, which lists none, at
every load and corner, so the sign-off counts it twice and the pad is judged at the
end of its tables, 10.00 pF. The pending row names this as a fault of the count, and
the project's own ``make pad-load`` stands in for it (run record "Closure", section The
spi_miso load). Every other pin is inside its tables. A board that keeps this pin's
load at or below 9.75 pF meets the tables by either count.

Test
----

Scan
~~~~

Flip-flops are scan flip-flops, stitched into 20 chains by clock domain
(``test/scan_chains.txt``; release 1.3's lengths from *placement*):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - scan in
     - scan out
     - length
   * - 0 to 9
     - ``clk``
     - ``adc_i[c]``
     - ``dac_i[c]``
     - 539
   * - 10 to 17
     - ``clk``
     - ``adc_q[c - 10]``
     - ``dac_q[c - 10]``
     - 539
   * - 18
     - ``adc_clk``
     - ``adc_q[8]``
     - ``dac_q[8]``
     - 433
   * - 19
     - ``spi_sck``
     - ``adc_q[9]``
     - ``dac_q[9]``
     - 91

The chains hold 10,226 flops (*placement*). ``make scan-sim`` on release 1.3's final
netlist passed patterns through all 20 chains in exactly their lengths, and ``make
xcheck`` found no control output unknown after reset in the RTL or that netlist (run
record "Whole sign-off of releases 1.3, 2.1 and 3.1", The project's scripts). The
grade's and the derivative's chains are their own (see their sections).

* ``test_mode`` high bypasses the reset synchronizers, so ``rst_n`` resets the chip
  directly, and puts the chain tails on the DAC pins in place of the DAC data. It stays
  high for the whole scan test, and ``rst_n`` must stay high while patterns shift and
  capture.
* ``scan_en`` high selects the scan path of every flop and opens every clock gate. It is
  high to shift and low to capture.
* Each domain has its own clock pad and chains, and the tester drives ``clk``,
  ``adc_clk`` and ``spi_sck`` at up to 20 MHz (50 ns) in shift. The tester budget is
  10 ns each way, so inputs change within 10 ns after the rising edge and outputs are
  valid 10 ns before the next one. A full load takes 539 shift cycles on ``clk``.
* In test mode the SPI frame logic is reset by ``rst_n`` alone, so chain 19 shifts
  whatever ``spi_cs_n`` does.

``irq`` is no chain output, and its pad has no test-mode mux. In shift it is the OR of
what its source flops hold, and these shift with their chain: the results-ready flop and
the five ``ERRORS`` flops. All six lie in chain 10, from the 238th to the 272nd flop
after its scan input ``adc_q[0]`` (*placement*). The test program must either mask
``irq`` for the whole shift or compare it, at the strobe of the chain outputs, with the
OR of the bits that the load has placed in those flops. The pin can pulse after each
``clk`` rise while its sources change together. In release 1.2 it settled within 9.51 ns
of the rise at the ``clk`` pin at the slow corner (run H's sign-off parasitics, ``make
irq-arrivals``), so it was steady at the strobe 10 ns before the next rise. On release
1.3 ``make irq-arrivals`` gave a spread of 0.896 ns between the sources at the slow
corner (run S's parasitics); its latest arrival was not copied into the run record.
``make scan-sim`` makes this comparison at every shift cycle once all the sources hold
pattern bits. On release 1.3's placed netlist ``irq`` matched in all 396 such cycles,
105 of them high, and each source was the only one high in at least one of them
(*placement*).

The shift constraints time the chains with ``test_mode`` and ``scan_en`` both high.
Capture, with ``scan_en`` low, has no constraint mode of its own. Its paths are the
functional ones, which are timed at 115 MHz with ``test_mode`` low. The equivalence and
register checks of the sign-off compare the design with ``scan_en`` and ``test_mode``
at 0.

MBIST
~~~~~

MBIST runs March C- on all six SRAMs in parallel, seven in release 3.1
(Molfetta-XPDR specification, MBIST).
It is started and read over SPI in functional mode and runs on ``clk``, so it needs
neither ``adc_clk`` nor a test pin.

#. Write 1 to ``MBIST_CTRL`` (0x000C). A start while MBIST runs is ignored.
#. MBIST waits for a running scoring pass to end, then freezes dump writes, new passes
   and host memory access. ``STATUS.mbist_busy`` reads 1 and memory windows read zero.
#. Poll ``MBIST_STATUS`` (0x000D) until ``done`` is 1. The March makes ten accesses at
   each of 512 addresses, so a run takes at least 5,120 ``clk`` cycles (44.5 us).
#. Read the fail bits. A run passes when ``MBIST_STATUS`` reads 0x0000_0001.
#. Write the candidates again, because every SRAM is zero after a run.

.. list-table::
   :header-rows: 1

   * - ``MBIST_STATUS`` bit
     - meaning
   * - 0
     - done, the last run has finished (cleared by the next start)
   * - 1
     - busy
   * - 8, 9, 10
     - fail: dump SRAM of link 0, 1, 2
   * - 11
     - fail: link 3, which releases 1.3 and 2.1 do not have (reads 0; see Four-link
       derivative)
   * - 12, 13
     - fail: candidate SRAM A, B
   * - 14
     - fail: results SRAM

Links keep tracking during MBIST, but their dump words are not written, and an epoch
that arrives is not scored and sets ``ERRORS.epoch_overrun``, which raises ``irq``.
Every bench run clears the memories by MBIST and checks its status. The
bench's ``mbist_faults`` run plants stuck-at and address-decoder faults in the SRAM
models and checks that each sets its own macro's fail bit and no other, and that the
chip works normally afterwards. Every run passes on the synthesized and final netlists
(runs S, R and Q, gatesim 24 of 24 each).

North-east keep-out
-------------------

The north-east corner of the core is kept free for a temperature diode and its guard
ring, to be drawn later. The box is a sixth of the core width on a side, rounded up to
whole rows. It spans x = 1887.42 to 2193.60 um and y = 1890.00 to 2196.18 um from the
die's lower-left corner, 306.18 um on a side, and meets the core's north and east edges
(*placement*; run D gave the same box for release 1.0). Release 3.1's box is given in
its section.

* The layout holds no cell, macro, row or signal wire there. The box carries a placement
  blockage and obstructions on Metal1 to Metal5, and the rows stop at its west edge, so
  no Metal1 rail enters it. The route stage's checks report any routed wire on Metal1
  to Metal5 in the box. In release 1.0 they found none of 1,211,169 routed wires (run
  D); their verdict on the delivered layouts was not copied into the run records.
* The TopMetal1 and TopMetal2 straps of the core's VDD and VSS grid cross the box, with
  the vias between them (9 straps on TopMetal1 and 15 on TopMetal2, *placement*).
* The GDS fills the box like the rest of the core, with Activ and GatPoly fill and fill
  on every metal.

The diode and guard ring may therefore be drawn in the front-end layers and Metal1 to
Metal5 inside the box, once the fill there is removed where they go. The straps above
can give the guard ring its VSS through a via stack, since Metal1 to Metal5 are free.
TopMetal1 and TopMetal2 stay with the grid. The ring has no spare pad, so the diode's
terminals have no pin in this layout. After the diode is drawn, DRC with its density
rules and LVS must run again on the whole GDS.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - No release is signed off. Runs S, R and Q ended SIGNOFF OPEN with every check
       passed or not applicable but ``electrical``, which is open on the ``spi_miso``
       load alone. No release run was made; each would fail on that item.
     - 28 checks passed, 1 open, in each run
     - runs S, R and Q
   * - ``spi_miso`` judged beyond the three-state pad's tables, because the sign-off adds
       the pad's listed pin capacitance that the tables already hold (see above). The
       project's ``make pad-load`` stands in.
     - 10.25 pF against 10 pF by the sign-off's count (version 1.6d), 10.00 pF by the
       pad load check, 69 of 69 pad corners
     - runs S, R and Q
   * - ``make handoff`` has not run on the delivered releases, so their views have not
       been gathered with a manifest.
     - none
     - Hand-off views
   * - Some figures in these notes were read only on release 1.0's layout: the margins
       at single pins, the ``spi_miso`` turn-on, the pad-to-bond-pad capacitance and
       the keep-out wire count. Release 1.3's clock and pad power and ``irq``'s latest
       arrival in shift were not copied into its run records.
     - as named in each section
     - runs D, F and H
   * - The register check of the final layout is not a full proof.
     - in release 1.0, 347 of 32,502 compare points rest on 20,000 random cycles; not
       read for the delivered releases
     - run F
   * - The bench places no epoch in the measurement reset, on a link's clear or
       re-enable cycle, or at the exact start and end cycles of MBIST.
     - none
     - design review, ECO 1
   * - Mutants survive. In releases 1.3 and 2.1: the saturation guard of the loop
       unit's age counter and the pass flag in the phase difference's capture condition,
       which no register setting reaches, the scan-tail placeholder at the DAC mux,
       which only a scan shift from the bench would show, and the loop unit's ``kept``
       stuck at 1, which no host within the interface's SPI rate can reach (reasoning from
       the RTL, no proof run). In release
       3.1: the scan tail, the age counter's test and saturation, and the loop unit's
       ``last_link[0]`` inverted.
     - 28 of 30 caught, 18 of 20 in control logic (runs S and R); 29 of 30 and 17 of
       20 (run Q)
     - runs S, R and Q
   * - An epoch sample that arrives during a pass or MBIST is held: it is lost and
       reported only by ``ERRORS.epoch_overrun``, so the host keeps epochs a pass apart.
     - ``EPOCH_PERIOD`` of at least 2,048 samples
     - specification, Results
   * - ``irq`` can pulse low when one source clears at the ``clk`` rise at which another
       sets, because the OR that makes it has no register. The host reads ``STATUS`` and
       ``ERRORS`` again after each clearing write.
     - a pulse over within the 8 ns bound
     - specification, Interrupt
   * - A link reset in the 2nd to 64th sample after that link's dump has a result that
       depends on the clock cycle; the reference model does not model it.
     - none
     - specification, Loop unit
