Release history
===============

Releases 1.4, 2.2 and 3.2 are the three configurations as they build now: three links at
115 MHz, the 125 MHz grade and the four-link derivative. They are releases 1.3, 2.1 and
3.1, the three configurations laid out anew from the mended RTL, with the core ring's
TopMetal2 lines 5.0 um apart. Releases 1.0 to
1.2 share one layout with ``clk`` at 115 MHz (8.695 ns). Release 1.0 was laid out from
the RTL frozen at commit 43e41e4, and releases 1.1 and 1.2 are ECOs on its database.
Release 2.0 is the 125 MHz grade, the same function laid out anew at 8.0 ns. Release 3.0
is the four-link derivative, release 1.2's function with four links and seven SRAM macros
at 115 MHz, laid out anew on a larger die. The make targets named in the sections of
releases 1.0 to 3.0 are those of commit d7c1657, where they still run.
No release is signed off, because the ``signoff`` command counts only SIGNOFF PASS and
every configuration has at least the ``spi_miso`` item open.

The reports behind each figure are in the run records, which are listed in
``runs/README.rst``.

The ``spi_miso`` load
---------------------

Every configuration is open on the ``spi_miso`` pad load. The sign-off judges that pin
at 10.25 pF, the board's 10 pF plus the three-state pad's listed 0.25 pF, against
tables that end at 10 pF. The kit's tables already hold the pad's own capacitance, so
the pin is counted twice. Each configuration has a pending row for it whose reason
starts with ``tool:``, and the project's ``make pad-load`` stands in (10.00 pF at every
corner, 69 of 69 pad corners pass). In all nine capacitance items of each configuration
it is the only pin over its limit. No pad of the kit that can release its pin has tables
beyond 10 pF (run record "Closure").

A release lets no row stay open, so every release run so far has ended SIGNOFF FAIL on
this item.

Releases 1.4, 2.2 and 3.2
-------------------------

Releases 1.0 to 3.1 break the kit's rule TM2.bR: beside a TopMetal2 line wider than
5.0 um, no other TopMetal2 shape may come within 5.0 um over a parallel run of more than
50 um. The sign-off runs the kit's deck with this rule, but the deck gives no marker of
it. The core ring's VDD and VSS lines are 10 um wide and stood 3.0 um apart on both of
its layers, so along the south and north edges, where the ring runs on TopMetal2, the
pair broke the rule over the core's whole width (``xpdr:drc:rule/TM2.bR``: 2 markers in
release 1.3's ``xpdr_chip``, at x = 1276.80 um and y = 345.38 and 2213.68 um).

* The ring takes a spacing per layer: 5.0 um on TopMetal2 and, as before, 3.0 um on
  TopMetal1. The outer ring's TopMetal2 lines stand 2.0 um further out, and the ring's
  TopMetal1 sides and the TopMetal1 straps reach 2.0 um further to meet them.
* Each configuration was laid out again from synthesis. Against a layout of the same
  sources with the old spacing, the final DEF differs in the supply nets' TopMetal1 and
  TopMetal2 shapes, the TopVia2 vias on them, and the TopMetal2 spacing of the clock
  tree's non-default rule (2.75 um in place of 2.78 um; no clock wire lies on
  TopMetal2). In the derivative five pairs of hold buffers that the route stage's repair
  inserts, with their output nets, have also swapped names. Cells, placement and signal
  and clock wiring are the same, so what the section on releases 1.3, 2.1 and 3.1 says
  holds for releases 1.4, 2.2 and 3.2 but the sign-off runs that judged them (run record
  "TopMetal2 ring").
* ``scripts/topmetal2_spacing.drc`` checks the rule on drawn TopMetal2 and its fill. The
  kit's own deck, with its recommended rules, gives no marker on release 1.3's layout nor
  on two 10 um lines 3.0 um apart. Each configuration's sign-off runs the script as the
  project's own deck (item ``own/topmetal2_spacing/TM2.bR``); ``make topmetal2-spacing``
  runs it alone, and ``make topmetal2-spacing-case``, in CI, sees it reject the 3.0 um
  pair and a layout without wide lines and pass the pair at 5.0 um. On the layouts of
  releases 1.3, 2.1 and 3.1, rebuilt at commit d64ed9e, it finds two markers in each,
  at the gaps' centres on the south and north edges, and the sign-off's drc with it
  failed on release 1.3's; on releases 1.4, 2.2 and 3.2 it finds none.

Sign-off runs T (release 1.4) and U (release 2.2) ran side by side on the project's
build, each a whole ``signoff run --record``, and run V (release 3.2) after them. Each
ended SIGNOFF OPEN with 28 checks passed and ``electrical`` open on the ``spi_miso``
``tool:`` row alone, its drc 4 of 4 with the project's deck: setup +0.624, +0.206 and
+0.474 ns, hold +0.124, +0.138 and +0.121 ns, and 36.15, 37.53 and 38.22 mW. Their drops
at 1.25 times that power are those of releases 1.3, 2.1 and 3.1 (0.297%, 0.307% and
0.350% at most). The project's scripts passed on each layout. No whole ``make signoff``
and no release run was made.

Releases 1.3, 2.1 and 3.1
-------------------------

Verification of releases 1.2 and 3.0 found two faults in how the links and the return
take their rates, a DAC pad on the north midline and a false reason on the SPI reset
crossing. The first two need new registers, and the spare sets of releases 1.0 to 1.2
hold no flip-flop, so every configuration is laid out anew from synthesis (run record
"Releases 1.3, 2.1 and 3.1").

* The carrier loop adds the ``CARRIER_RATE_INIT`` that the link took at its enable, so
  a host write of an initial rate while the link runs waits for the next enable.
* The link and the return put waiting rates into use only on the sample whose index
  equals their apply index, also across a sample-path reset.
* The north edge holds every DAC pad in its east half, with VSS in the middle slot, and
  the floorplan check's north rule is as strict as the south one.
* The crossing rows of the SPI frame logic name their registers, with reasons that hold
  when the chip reset ends in mid-frame.
* ``rtl/`` holds release 1.2's function (ECO 1's and ECO 2's RTL changes folded in) with
  these mends. The three-link flow takes the grade's settings (40 spare sets with a
  flip-flop before routing, 0.1 ns setup margin, corner and held-net repair, the 5%
  bar). Placement holds the repaired scan-enable nets and repairs again after
  legalization, and the route stage repairs slew and load once more on its final
  parasitics.
* ``tb/rates_tb.sv``, a bench of the project's own, drives both rate cases. It runs as
  the sign-off's extra bench in each configuration and in ``make rates-bench``, and
  fails on the RTL before the mend (``make rates-bench-case``).

Sign-off runs N (release 1.3) and O (release 2.1) were whole ``signoff run --record``
runs on the project's build of commit 4758ee4, side by side. Both ended SIGNOFF OPEN with
28 checks passed and ``electrical`` open on the ``spi_miso`` ``tool:`` row alone: setup
+0.624 and +0.206 ns, hold +0.124 and +0.138 ns, 36.15 and 37.53 mW, drop at 1.25 times
that power at most 0.297% and 0.307%, DRC 0 and LVS 25 of 25. One whole ``make signoff``
on a clean checkout of commit c6ad194 then rebuilt the same three layouts and judged
them again: run Q (release 3.1) ended SIGNOFF OPEN on the same row alone, 28 checks
passed (setup +0.474 ns, hold +0.121 ns, 38.22 mW, drop at 1.25 times that power 0.350%,
DRC 0, LVS 25 of 25), and runs R and S repeated runs O and N with the same figures (run
record "Whole sign-off of releases 1.3, 2.1 and 3.1"). No release run was made.

Release 3.0, the four-link derivative
-------------------------------------

Release 3.0 (``xpdr_4link``) has release 1.2's function with ``NUM_LINKS`` at 4, so it
tracks four partners and holds seven SRAM macros (run record "Release 3.0 run"). It runs
at 115 MHz with release 1.2's modes, clocks, budgets and pad order, on a die of 2734.08 x
2740.50 um (7.49 mm2) sized for 53% at its first synthesis.

* Its sources are release 1.2's with ``NUM_LINKS`` at 4 and the assertion on the MBIST
  enable (``derivative/rtl.patch``). The design review of the derivative found no RTL
  fault (design review, Four-link derivative).
* The link bands reach east past the centre channel, around the candidate and results
  SRAMs, under the same 64% cap, because a band beside its SRAMs cannot hold its links.
* The flow is the grade's: corner repair after routing, a 0.1 ns setup margin, timing
  bars, 40 spare sets before routing and the held-net repair. The net from MBIST's
  enable to the seven ``A_BIST_EN`` pins is bounded to two periods (17.39 ns).
* Its bench patch (``derivative/bench.patch``) moves the planned writes of
  ``irq_sources``, made for a three-link pass, clear of the longer four-link pass (D6).

Sign-off run M was one whole ``make signoff SIGNOFF_CONFIGS=xpdr_4link
SIGNOFF_FLAGS=--record`` on a clean checkout of commit df8e3bf beside the project's own.
It ended with exit status 0 after 1 hour 18 minutes, with every project script, case,
the stricter antenna deck and the four earlier releases' checksums inside it (run record
"Release 3.0 run"). The derivative's run ended::

    SIGNOFF OPEN xpdr_4link (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record

``electrical`` is open on the ``spi_miso`` ``tool:`` row alone. Setup is +0.616 ns and
hold +0.122 ns, the virus power 39.06 mW, and the drop at 1.25 times it 0.338% on VDD and
0.393% on VSS. The release run on run M's build ended SIGNOFF FAIL
on that row alone, with 29 checks passed and ``record`` holding 20 of 20 figures.

Release 2.0, the 125 MHz grade
------------------------------

Release 2.0 is the 125 MHz grade (run record "125 MHz grade"). It keeps release 1.2's
function, die, pad ring, pad order, bond pads, seal ring and modes, and is laid out anew
from synthesis with ``clk`` and MBIST at 8.0 ns. The sample, DAC and SPI clocks, scan
shift, the board budgets and every pin-level cycle count are those of the 115 MHz parts.

* Its sources are release 1.2's with one RTL change (``grade/rtl.patch``). A select flop
  for each word the host can read is loaded from the held SPI address, which takes the
  address decode out of the read mux that held release 1.2's worst setup path.
* The flow times and repairs the slow and fast corners, each on its own extraction,
  after routing. It repairs setup to a 0.1 ns margin, stops before routing unless the
  slow corner is within 5% of the period, and places 40 spare sets with a flip-flop each
  before routing.
* The grade's constraints bound clock-to-clock crossings to 6 ns and the path between a
  synchronizer's stages to 2 ns (design review, 125 MHz grade), and the net from MBIST's
  enable flop to the six macros' ``A_BIST_EN`` pins to 16 ns, the two idle cycles on
  each side of a change (G8). An assertion in the grade's RTL patch backs that bound.
* The route stage repairs every net that case analysis holds in a scene with the case
  settings off and lists them (``reports/held_nets.txt``).
* The grade's bench patch (``grade/bench.patch``) places the planned SPI writes of
  ``irq_sources`` in time and counts MBIST's samples from ``+period_ns``, so the locked
  bench's schedule, made for 8.695 ns, no longer fails at 8.0 ns (G14). It changes that
  schedule alone.

Sign-off run K was one whole ``make signoff SIGNOFF_FLAGS=--record`` of the four
configurations on a clean checkout of commit c2344c3 beside the project's own, with every
project script, case and the stricter antenna deck inside it (run record "Release 2.0
run"). It ended with exit status 0 after 2 hours 14 minutes, the layouts built
beforehand in the same checkout. The grade's run ended::

    SIGNOFF OPEN xpdr_125 (not signed off): 28 passed; open: electrical; not applicable: frozen,
                 rebuilt, levels, faults, record

``electrical`` is open on the nine capacitance items of the ``spi_miso`` ``tool:`` row
alone. ``bench``, ``gatesim``, ``mutants`` and ``coverage``, open in run J on the locked
bench's fault, pass on the grade's own configuration at 8.0 ns with the bench patch.
Releases 1.0, 1.1 and 1.2 ended SIGNOFF OPEN on the same row alone, as in run H.

The grade's release run on run K's build (``signoff run signoff/xpdr_125.toml
--release``, 36 minutes) ended SIGNOFF FAIL on ``electrical`` alone, the ``spi_miso``
row, with 29 checks passed, ``record`` among them against run K's committed rows.

Results of run K, with run J in parentheses:

* Setup +0.240 ns and hold +0.120 ns over every mode and corner at 8.0 ns (+0.096 and
  +0.135 ns). The timing bar held at placement (+0.327 ns) and after the tree
  (+0.169 ns). The flow's timer reads the slow corner's setup 48 ps below the sign-off in
  func and mbist, with the cause in ``grade/corner_causes.tsv``; the other rows are within
  25 ps.
* The ``A_BIST_EN`` bound is met with 9.653 ns to spare at the slow corner (latest
  arrival 6.347 ns) and 13.518 ns at the fast corner.
* The route stage listed 1,508 held nets and changed none; the worst held slew is
  1.421 ns.
* Power on the virus workload 36.75 mW (37.34 mW). Drop at 1.25 times that load is
  0.315% on VDD and 0.277% on VSS, and 0.315% at the worst clock cell (0.309%, 0.339%
  and 0.339%).
* DRC with the extra rules and density, LVS 25 of 25 and antennas passed. The stricter
  antenna deck for nets into the SRAMs gave no marker in 31 rule categories, inside
  ``make signoff``.
* Bench 17 of 17, gatesim 24 of 24, mutants 29 of 30 and 18 of 20 in control logic
  (release 1.2's three survivors), coverage 99.85% of lines and 99.63% of branches.
* 57,212 cells synthesized, 53.48% starting utilization on release 1.2's core and a wire
  length of 5,624,000 um, with 40 spare sets of a flip-flop each.
* The bench's cycle counts at 8.0 ns are 256 cycles a link for scoring, 26 for the loop
  latency and 48,307 for the workload (under 50,000).

Releases 1.0, 1.1 and 1.2 stay as they were. Run K rebuilt each from the same checkout
with the checksums of commits 7bb8edf, a32820b and e10c36c (``make eco1-checksums``,
``eco2-checksums`` and ``release12-checksums``). ``make handoff HANDOFF_LEVEL=grade``
gathers the grade's views, with timing models at 125 MHz.

The picture ``doc/img/layout_final_125.png`` is the grade's routed, filled and sealed
chip from run K at commit c2344c3 (``make picture-grade``). Its floorplan, macros and
pad ring are release 1.2's, and its cells and wires are its own.

Run J (commit 8d89a8f) ended SIGNOFF OPEN on ``bench``, ``gatesim``, ``mutants`` and
``coverage`` as well, from the locked bench's schedule at 8.0 ns, and its scripts passed
on its build only after its ``make signoff`` (run record "125 MHz grade").

Open in release 2.0:

* the ``spi_miso`` ``tool:`` row, and so a failed release run
* the rtl check's compare points that rest on random cycles, and three surviving
  mutants as in release 1.2 (Known weaknesses)
* the MBIST enable assertion has been seen to fail only on an MBIST access; no test
  makes a functional access too near the enable's change

Release 1.2
-----------

Release 1.2 is ECO 2 on release 1.1 (run record "ECO 2"), judged by sign-off run H at
commit e10c36c. It changes the metal layers alone.

* ``irq`` is high while ``STATUS.results_ready`` or any ``ERRORS`` bit is set, and low
  when all are clear (specification, Interrupt). It can pulse low for up to about a
  nanosecond (1.02 ns between the sources' arrivals at the slow corner) when one source
  clears in the cycle in which another sets. The host therefore treats it as a level
  and reads ``STATUS`` and ``ERRORS`` again after each clearing write (integration
  notes, Release 1.2).
* The OR is six spare gates of sets 34 and 35, wired on Metal1 to Metal4 and Via1 to
  Via3. No cell was added, removed, resized or moved and no fill cell changed. The masks
  of Metal5, TopMetal1, TopMetal2 and their vias are release 1.1's (``frozen``: 13 of 13
  items, 0 cells added, removed, resized or moved, 15 nets rerouted).
* A change that needs a register can't be made in metal alone in this chip, because
  the spare sets hold no flip-flop.

The ECO is a patch of the RTL, model and bench in ``eco/eco2`` on top of ECO 1's, and a
stage on release 1.1's final database (``eco/eco2/eco.tcl``, with the splice in
``scripts/eco_splice.py``). Its configuration ``signoff/xpdr_eco2.toml`` is frozen
against release 1.1's layout. Releases 1.0 and 1.1 stay buildable. ``make`` still
rebuilds release 1.0's routed DEF, final DEF and GDS as at commit 7bb8edf, and release
1.1's final DEF and GDS as at commit a32820b (``make eco1-checksums`` and
``eco2-checksums``). ``make handoff`` gathers release 1.2's views,
``HANDOFF_LEVEL=eco1`` release 1.1's and ``HANDOFF_LEVEL=release10`` release 1.0's.

Sign-off run H was a whole ``make signoff`` from a clean checkout of commit e10c36c
beside the project's own, so the lock was compared in the same run. It rebuilt release
1.0, ECO 1 on top of it and ECO 2 on top of that, and judged the three configurations
side by side. It ended::

    SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical;
                 not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_eco1 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN xpdr_eco2 (not signed off): 29 passed; open: electrical;
                 not applicable: rebuilt, levels, faults, record

All three are open on the ``spi_miso`` load alone, and ``frozen`` passes for both ECOs.

The project's own scripts passed on all three layouts in run H. They cover scan shift
through every chain, no control output unknown after reset, the IR report, the closure
report, the equivalence of each ECO's netlist with its patched RTL, the checksums of
releases 1.0 and 1.1 and every bad case of the target at that commit. The equivalence
bad case of ECO 2 (``make eco2-equiv-case``) came later and ran on a build equal to
run H's. The three runs side by side needed more memory than the machine's 47 GB at
their DRC peak, so 24 GB and then 32 GB of swap were added during the run, and up to
16.5 GB of it was used (run record "ECO 2").

The release run of ECO 2's configuration (``signoff run signoff/xpdr_eco2.toml
--release``) on run H's build ended ``SIGNOFF FAIL xpdr_eco2 (not signed off): 30
passed; failed: electrical`` on the ``spi_miso`` capacitance item alone, in 1 hour 2
minutes (run record "ECO 2", Release run).

The picture ``doc/img/layout_final.png`` is release 1.2's routed, filled and sealed chip
from run H, which ``make signoff`` built from a clean checkout of commit e10c36c
(``make picture-eco2``). It shows the cells alone, and ECO 2 changed wires alone, so it
is the same image as release 1.1's.

Open in release 1.2: the ``spi_miso`` load item, which fails its release run, the rtl
check's compare points that rest on random cycles, three surviving mutants, and the
cases that the bench does not judge (Known weaknesses).

Release 1.1
-----------

Release 1.1 is ECO 1 on release 1.0 (run record "ECO 1"), judged by sign-off run G at
commit a32820b.

* An epoch sample that arrives during a pass or during MBIST is no longer latched by
  the links or the return, so a pass finishes on its own epoch's phases and an armed
  realignment waits (specification, Results). Release 1.0 latches it.
* The two thinnest hold paths got a delay cell each. The results SRAM's ``A_DIN[62]``
  went from +0.012 to +0.092 ns, and ``adc_q[8]`` into its chain's first scan-data pin
  in shift from +0.013 to +0.098 ns (fast corner). The chip's worst hold is now
  +0.070 ns.
* Forty spare-cell sets were added for later metal-only changes (specification, Spare
  cells).

The ECO is a patch of the RTL, model and bench in ``eco/eco1``, which make applies to a
copy, and a script on release 1.0's final database (``eco/eco1/eco.tcl``). Its
configuration ``signoff/xpdr_eco1.toml`` is frozen against release 1.0's layout. No
cell of release 1.0 moved, 289 cells were added and 182 nets rerouted. Release 1.0
stays buildable. ``make finish`` still rebuilds its routed DEF, final DEF and GDS
exactly as at commit 7bb8edf (``make eco1-checksums``), ``make handoff
HANDOFF_LEVEL=release10`` gathers its views, and ``make handoff HANDOFF_LEVEL=eco1``
gathers release 1.1's.

Run G ended SIGNOFF OPEN on ``electrical`` for release 1.0 and ECO 1 alike. Release
1.1's release run on run G's build ended SIGNOFF FAIL on the ``spi_miso`` item, as
release 1.2's did later (run record "Release 1.1 run"). The picture
``doc/img/layout_final_release11.png`` is release 1.1's chip from run G.

Open in release 1.1: the ``spi_miso`` load item, the rtl check's 348 compare points that
rest on random cycles, and three surviving mutants (Known weaknesses).

Release 1.0
-----------

Release 1.0 is commit 7bb8edf. Its RTL is frozen at commit 43e41e4, with the core fixed
at 1833.60 x 1833.30 um and the die at 2553.60 x 2559.06 um (53.02% starting
utilization, run record "RTL freeze"). The locked limits hold that die area as a
ceiling, and the goals check passes in every configuration.

Release 1.0 was judged by sign-off run F (SIGNOFF OPEN) and by one ``signoff run
--release`` on the same build (SIGNOFF FAIL, run record "Release 1.0 run"). The release
run fails on the ``spi_miso`` capacitance row alone. Run G rebuilt release 1.0 from a
later checkout with the same routed DEF, final DEF and GDS, and its configuration gave
run F's figures again. The picture ``doc/img/layout_final_release10.png`` is release
1.0's chip from run F.

Closed in release 1.0:

* timing in every mode and corner (setup +0.589 ns, hold +0.012 ns) and the clocks
* DRC and density, LVS, and antennas, also under the stricter deck for nets into the
  SRAMs (worst ratio 199.3 of 200)
* static IR drop under the virus load (0.232% on VDD measured, 0.290% at 1.25 times the
  load) and power (34.88 mW)
* the register and equivalence checks, the bench with MBIST shown to catch planted
  faults, gate-level simulation, coverage and mutants
* the outline goal and the hand-off views (``make handoff``, integration notes)

Open in release 1.0: the ``spi_miso`` load item, two hold paths at +0.012 and
+0.013 ns, the rtl check's 347 compare points that rest on random cycles, and three
surviving mutants (Known weaknesses).

Building and checking
---------------------

``make ci`` is the test command that CI runs. It checks the generated tables and runs
the sign-off command on the lock, the design and the bench with its mutants, the
rate-handover bench among them (``make front``). It runs the three-link flow through
placement with its floorplan and scan checks and their bad cases, the north pad rule's
among them, proves the placed netlist equal to the RTL, runs the early sign-off checks on
the placed design, and checks the board load on every output pad against its tables
(``make pad-load``) with its bad cases. It also covers the following.

* Rate handover: ``tb/rates_tb.sv`` on the three-link sources (``make rates-bench``), and
  on the RTL with the rate mend taken back, where both its runs must fail (``make
  rates-bench-case``).
* 125 MHz grade: it applies the grade's patches to a copy, the bench patch among them,
  runs the sign-off command on its lock, design and bench at 8.0 ns (``make grade-ci``),
  and shows the grade's bench failing on the RTL without ECO 2's irq change (``make
  grade-bench-case``).
* Four-link derivative: it runs the sign-off command on the derivative's lock, design and
  bench at four links (``make derivative-ci``), the floorplan check on its placed design
  (``make derivative-check-floorplan``) and the early sign-off checks on it (``make
  derivative-early``).
* It shows the sign-off scheduler rejecting failed runs and a run with no memory for its
  own peak (``make signoff-schedule-case``).
* It shows the project's TopMetal2 spacing deck (``scripts/topmetal2_spacing.drc``, the
  kit's rule TM2.bR) rejecting two 10 um lines 3.0 um apart and a layout with no line
  wider than 5.0 um, and passing the lines 5.0 um apart (``make
  topmetal2-spacing-case``).

``make source`` writes the copy of the sources that the three-link configuration reads:
the RTL as it stands, with ECO 1's and ECO 2's locked bench patches on the bench and the
model. The grade and the derivative take the same bench patches and their own.

``make signoff`` builds the layout of each configuration in ``SIGNOFF_CONFIGS``: the
three-link design, the 125 MHz grade and the four-link derivative (``make finish``,
``grade-finish`` and ``derivative-finish``, with their views). The default set is all
three. ``scripts/signoff_schedule.py`` then starts one sign-off run for each on five
cores, at most two at a time. The next run starts once every running run has begun its
DRC and the memory available holds that configuration's own peak
(``SIGNOFF_PEAK_<level>``) beside what the running runs may still grow to. The two
three-link runs fit side by side, and the derivative's runs alone. Each run's drc also
runs the project's TopMetal2 spacing deck, named in the configurations' ``decks.own``.
The target fails unless every run ends in SIGNOFF PASS or SIGNOFF OPEN.

The project's own scripts then run on each layout with their bad cases:

* scan shift and reset unknowns on the final netlist, and irq in shift
* the IR report from the run's drop files
* the closure report (``make closure``), with the worst paths per mode, what each
  exception covers and the clock arrivals
* the final netlist's equivalence with the RTL, the irq arrivals, the corner timing
  against the sign-off and the flow's timing-bar and held-net cases
* the floorplan check and its cases, and the rate-handover bench on the configuration's
  own sources
* the pad loads

With the grade or the derivative in the list, the stricter antenna deck runs on its GDS
beside the sign-off runs, and their scripts add the bench schedule, the MBIST enable and
their cases; the derivative's add the band utilization (``make derivative-regions``) and
its bench patch on the three-link sources.

``make signoff`` runs outside CI. ``SIGNOFF_FLAGS=--record`` writes the figures to
``runs/signoff.csv``. ``make handoff`` then gathers every hand-off view of the three-link
layout, with a manifest, in ``build/handoff``, and those of the derivative in
``build/handoff_4link``. ``HANDOFF_LEVEL=grade`` gathers those of the grade and
``HANDOFF_LEVEL=derivative`` those of the derivative alone (integration notes, Hand-off
views).

Other targets:

* ``make place``, ``finish``, ``views``, ``final-equiv``, ``scan-sim``, ``xcheck`` and
  ``ir-report``
* ``make topmetal2-spacing`` (the TopMetal2 spacing deck alone on a final GDS,
  ``TM2_FLOW`` naming its build folder), ``grade-topmetal2-spacing`` and
  ``derivative-topmetal2-spacing``
* ``make picture`` (the placed chip, coloured by unit) and ``picture-final``
* for the 125 MHz grade, ``make grade-<stage>`` (``synth`` to ``finish``, and
  ``views``), ``grade-equiv``, ``grade-front``, ``grade-bench-115``, ``grade-bench-83``,
  ``grade-corner-timing``, ``grade-irq-arrivals``, ``grade-mbist-enable``,
  ``grade-antenna-strict`` and ``picture-grade``
* for the four-link derivative, ``make derivative-<stage>``, ``derivative-equiv``,
  ``derivative-front``, ``derivative-corner-timing``, ``derivative-irq-arrivals``,
  ``derivative-mbist-enable``, ``derivative-regions``, ``derivative-antenna-strict``,
  ``picture-derivative`` and ``derivative-picture-placed``

ECO 1 and ECO 2 (``eco/eco1`` and ``eco/eco2``: their RTL patches, layout and check
scripts, ``scripts/eco_splice.py``, ``scripts/eco_endpoints.py``) and the checksums of
releases 1.0 to 2.0 (``scripts/release_checksums.sh`` and the ``*.sha256`` files) are
outside the build and CI. They run at commit d7c1657 (``make eco1-finish``,
``eco2-finish``, ``release12-checksums`` and ``release20-checksums`` there), as do the
configurations ``signoff/xpdr_eco1.toml`` and ``signoff/xpdr_eco2.toml``.

Layout runs are pinned to a thread count (``NUM_THREADS``, 4 by default), at which they
repeat exactly.

Known weaknesses
----------------

Reference model and bench
~~~~~~~~~~~~~~~~~~~~~~~~~

* The reference model works per sample. It takes a link reset or disable on the sample
  after a dump as one inside the loop update, which drops that dump for the link and the
  return (specification, Loop unit), and a later one as one after the update. A reset
  in the rest of the 64 samples after a dump depends on the cycle and is not modelled,
  so the bench keeps its other resets clear of them. The run ``resets`` resets link 1
  and then the return link inside their loop updates and compares the DAC samples and
  results with the model.
* The specification gives the two samples that a PPS epoch can mark. After a
  realignment armed for a PPS epoch with two candidates, the bench runs the model for
  both and keeps the one whose DAC samples match the chip. It requires the result words
  to come from the same one, so DAC samples are compared to the end of every run. The
  simulator never takes an edge late, so in simulation the chip has only been seen on
  the first candidate. The bench does not allow for a FIFO write taken one rise late,
  which can move both candidates one sample earlier.
* At a sample-path reset the bench does not stop the model's return on the sample that
  the specification gives for the ``CTRL`` write (Sample numbering and the epoch). It
  keeps the return's state after each sample from 16 before the end of the write's SPI
  frame to two after it, runs each on the first 16 DAC samples after the release, and
  takes the first one that the chip follows; it fails if none does. The sample on which
  the return stops is therefore not checked, and where two states give the same DAC
  samples the bench does not tell them apart.
* The bench's ``irq_sources`` run (release 1.2) judges ``irq`` every cycle only in its
  internal-epoch sections, not in the PPS sections, and the two FIFO error bits only
  within 40 cycles. ``adc_overflow`` can't be set alone from the pins, because the DAC
  FIFO runs dry first, so the run sets both and clears ``dac_underflow`` (design review,
  ECO 2). A link reset that lands after an epoch but before that link's turn in the
  pass is neither modelled nor tested.
* ``irq_sources`` replaced ``epoch_hold`` in the bench's list, which the sign-off holds
  to twelve runs, and it runs its sequence itself. The twelve runs now take 43 to 48 s
  together, over the 40 s after which the sign-off notes that gatesim and mutants slow
  down.
* Simulation has no delays, so no test shows the low pulse that ``irq`` can give when
  one source clears as another sets (release 1.2). ``make irq-arrivals`` bounds it from
  both ends. On release 1.2's layout the six sources arrive 5.662 to 6.681 ns after
  their clock at the slow corner and 2.134 to 2.780 ns at the fast corner, so a pulse
  lasts at most 1.02 ns (run record "ECO 2"). In scan shift ``irq`` follows its source
  flops, and ``make scan-sim`` checks it after every shift pulse against the OR of the
  bits they hold. A source cut off from ``irq`` altogether is left to the equivalence
  proof.

Mutants and proofs
~~~~~~~~~~~~~~~~~~

* Three mutants survive, and no register setting or longer run reaches what the first
  two remove.

  - The loop unit's age counter is read only at a rate write, which follows that link's
    own dump strobe (age 1) by at most about 160 cycles. Neither its hold at zero before
    the first dump nor its saturation at 255 reaches ``LOOP_LATENCY``.
  - The pass timer moves only inside a pass, from 1 at the acceptance to its stop at 48
    long before the pass ends, and the measurement reset clears both. The pass flag in
    the capture condition of the phase difference is therefore redundant.
  - The scan-tail tie cells at the DAC mux show only in test mode, where a netlist shows
    its chain tails instead. Only a scan shift makes the two agree, and driving
    ``scan_en`` from the bench makes every netlist run about ten times slower in the
    simulator. The muxes are therefore checked on the routed netlist by ``make
    scan-sim`` alone.

* In release 3.0 run M left five mutants: the scan tail and the age counter as above,
  and three that appear at four links only, the loop unit's ``last_link[0]`` inverted,
  link 1's dump memory ``request_we`` stuck at 0 and the age counter's saturation term.
  The derivative's bench file ``tb/derivative_tb.sv``, added after run M, catches the
  third; the other two change no pin in the twelve runs (run record "Release 3.0 run").
* In releases 1.3 and 2.1 a fourth mutant survives, the loop unit's ``kept`` stuck at 1
  (a link that leaves the active state keeps the dump in flight). Every use of ``kept``
  also asks that the link be active, so it changes the pins only when a link is
  disabled and enabled again within one turn of the loop unit (45 ``clk`` cycles),
  while two host writes lie at least 32 ``spi_sck`` periods (368 ``clk`` cycles at
  115 MHz) apart. No host within the interface's SPI rate makes that case, so no test
  at the pins catches it; this is reasoning from the RTL, not a proof run. The
  four-link draw does not hold it.
* At four links ``mbist_faults`` never faults link 3's dump SRAM, so a chip whose
  ``MBIST_STATUS`` bit 11 never sets would pass (design review D7). No test covers it.
* The rtl check is not a full proof. 348 of 32,502 compare points, in the links' carrier
  mixers, rest on 20,000 random cycles (run H: 347 in release 1.2, 348 in run G for
  release 1.1, 347 in release 1.0).
* The equivalence tool proves ECO 1's netlist equal to the patched RTL, but gave no
  answer against release 1.0's RTL, so that proof has no bad case of its own. The
  bench's failure on release 1.0's RTL shows the change instead.

Layout and timing
~~~~~~~~~~~~~~~~~

* Releases 1.0 to 3.1 break the kit's rule TM2.bR (``xpdr:drc:rule/TM2.bR``): along the
  ring's south and north edges its two 10 um TopMetal2 lines stand 3.0 um apart over the
  core's width, where the rule asks 5.0 um. The project's deck finds 2 markers in each of
  releases 1.3, 2.1 and 3.1, rebuilt at commit d64ed9e; releases 1.0 to 3.0 have the same
  ring by their flow settings and were not checked. Releases 1.4, 2.2 and 3.2 mend it.
* The kit's deck, which the sign-off runs with its recommended rules, gives no marker of
  TM2.bR even on two 10 um lines 3.0 um apart, so only the project's deck
  (``scripts/topmetal2_spacing.drc``) judges that rule. The sign-off runs it as the
  project's own deck, and its drc failed on release 1.3's layout with the two markers
  (run record "TopMetal2 ring"). Whether the kit's deck misses other rules in the same
  way was not checked.
* The ``clk`` trunk is held where the flow places it, but the tree builder still puts a
  root buffer of its own beside the first trunk buffer, one stage that does nothing
  (run F). The branches from the core's centre are the tree builder's own.
* In release 1.0, two hold paths sit near zero at the fast corner (+0.012 and
  +0.013 ns, run F). Release 1.1 gives each a delay cell.
* In releases 1.0 to 1.2 the flow's own timing after routing reads the router's
  extraction, which is one nominal corner. Inside the core it therefore differs from the
  sign-off's (+0.938 against +0.590 ns on release 1.1's worst setup path). The 125 MHz
  grade's flow extracts each corner with the kit's via cuts and repairs on it. ``make
  corner-timing`` agrees with the sign-off within 25 ps on release 1.2's layout except
  for shift setup at the slow corner (-38 ps), where the flow's timer takes ECO 2's two
  AOI21 inputs on one net as switching together. On the grade's layouts the flow still
  read 20 to 45 ps on either side of the sign-off, so the grade repairs setup to a
  0.1 ns margin (run record "125 MHz grade"). On release 2.0's layout the flow's slow
  corner reads 48 ps below the sign-off in func and mbist: its worst path is 39 cells
  deep, and the flow's extraction gives those nets 1.1% more capacitance
  (``grade/corner_causes.tsv``).
* In release 3.0 the flow's slow corner reads 41 ps below the sign-off in func and
  mbist, on the same path (``derivative/corner_causes.tsv``). The loop unit is placed by
  the timer, not in the centre channel, and about half of each link's registers lie
  between the bands rather than in them (``make derivative-regions``).
* In the 125 MHz grade the flow's timer carries no slew on a net that case analysis
  holds, while the sign-off judges it (run record "125 MHz grade", trial I). The route
  stage therefore repairs every held net in a scene with the case settings off and lists
  them in ``reports/held_nets.txt``; on release 2.0's layout it changed none of the
  1,508 held nets, whose worst slew is 1.421 ns. The repair has changed a net only on an
  earlier layout (one inverter, 2.620 to 0.999 ns).

Function and spares
~~~~~~~~~~~~~~~~~~~

* In release 1.0, an epoch sample that arrives during a pass replaces the latched
  phases of the links not yet differenced (specification, Results), so the host must
  keep epochs a pass apart. Release 1.1 holds such an epoch. It is then lost, and only
  ``ERRORS.epoch_overrun`` reports it.
* The spare cells are placed, tied and compared by LVS, but no test uses them. Where
  rows were full, a spare cell stands up to 208 um from its set's point (232 um in the
  125 MHz grade). The grade's spare flops are in no scan chain, so a register made from
  one later is outside scan.
