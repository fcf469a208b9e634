Whole sign-off of releases 1.3, 2.1 and 3.1
===========================================

Run record "Releases 1.3, 2.1 and 3.1" signed off releases 1.3 and 2.1 on the project's
build and left release 3.1's DRC, LVS, drop, power, gatesim and rtl checks, the project's
own scripts and one whole ``make signoff`` on a clean checkout to be done. This record
covers that make run, whose sign-off runs are Q (``xpdr_4link``), R (``xpdr_125``) and S
(``xpdr``), the sign-off command's ``tool:`` row tried again, and the ``kept`` mutant
that survives at three links.

Layouts from a clean checkout
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran with an empty HOME on a clean clone of commit
c6ad194, with ``build/`` a new, empty folder. It synthesized and laid out the three
configurations from their sources at 4 threads (15:09 to 15:48): the DEF of each final
layout (``xpdr_chip.def`` of release 1.3, the grade and the derivative) has the same MD5
sum as the project's build of commit 4758ee4 that runs N, O and P read, so those runs'
figures are of the layouts that the committed files rebuild.

The ``spi_miso`` row tried again
--------------------------------

The sign-off command is now at version 1.6d. ``signoff run signoff/xpdr.toml --only
parasitics,electrical`` on release 1.3's layout (3 min 51 s) still judges
``u_pad_spi_miso/pad`` at 10.25 pF (10.24 pF at the typical and fast corners) in each of
the nine mode and corner items, against a limit of 10 pF. The pending rows stay, and
name the version; ``make pad-load`` still stands in.

The ``kept`` survivor
---------------------

Mutant 17 of the three-link draw, the loop unit's ``kept`` stuck at 1, survives in runs N
and O. Read from the RTL: ``kept`` is used only in ``ours`` and ``write``, and both also
ask that the served link be active (``link_active[k]``, ``served_active``). The stuck
flag therefore changes an output only when the served link goes inactive and active
again between the cycle in which the loop unit takes its dump and the last step of
that turn, 45 ``clk`` cycles in all. A link is active while its ``LINK_CTRL`` enable is
set and its reset bit in ``CTRL`` is clear, each changed by one host write, and two host
writes are at least one 32-bit SPI word apart: 32 ``spi_sck`` periods, 3.2 us at the
interface's 10 MHz, 368 ``clk`` cycles at 115 MHz and 400 at 125 MHz. No host that keeps
to the interface can make the case, so no test at the pins can catch the mutant. This is
reasoning from the RTL and the interface; no proof was run on it. The plan's sentence on
a link enabled again before its dump's turn ends states the RTL's behaviour, which no
bench reaches. Run record "Releases 1.3, 2.1 and 3.1" and the release history had said
that the mutant shows when a link is disabled during its own loop update; disabling
alone changes nothing, as ``ours`` and ``write`` also ask for the link to be active.

The mutant stays a survivor; the draw's bars (26 of 30 and 14 of 20) are met without it.

Run Q, release 3.1
------------------

``scripts/signoff_schedule.py`` started the derivative's run first and alone (``signoff
run signoff/xpdr_4link.toml -j 5 --record``), from 15:48 to 18:09 (141 min, at most
24,062 MB), beside the stricter antenna deck on the derivative's and the grade's GDS::

    SIGNOFF OPEN xpdr_4link (not signed off): 28 passed; open: electrical; not applicable:
                 frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run Q
     - run P and front (same layout)
   * - setup, worst of 60 items
     - +0.474 ns (func and mbist, slow corner)
     - +0.474 ns
   * - hold
     - +0.121 ns (fast corner)
     - +0.121 ns
   * - electrical
     - open, the ``spi_miso`` row alone (19 of 28 items; the nine open are that pin)
     - the same
   * - power on the virus workload
     - 38.22 mW (clock 9.23, pads 10.24)
     - not run
   * - drop, sign-off's own at virus power
     - 0.280% (3.36 mV), ``ir`` 2 of 2
     - not run
   * - DRC, LVS
     - 0 markers (3 of 3 items), 25 of 25
     - not run
   * - gatesim, rtl, equiv
     - 24 of 24, 7 of 7, 6 of 6
     - not run
   * - mutants (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - coverage (lines, branches)
     - 99.6%, 99.1%
     - 99.6%, 99.1%
   * - synthesized cells (sign-off's count)
     - 68,351
     - 

The survivors are the scan tail at the DAC mux (18), the age counter's test (94) and
saturation (107) and ``last_link[0]`` inverted (95), as in run M and run P's front
checks. Run Q's ``--record`` rewrote the ``xpdr_4link`` rows of ``runs/signoff.csv``,
which until then held run M's figures of release 3.0 (setup +0.616 ns, 39.06 mW).

Run R, release 2.1
------------------

The grade's run started when run Q ended (18:09) and ended at 20:07 (118 min, at most
20,653 MB)::

    SIGNOFF OPEN xpdr_125 (not signed off): 28 passed; open: electrical; not applicable:
                 frozen, rebuilt, levels, faults, record

Its figures equal run O's on the same layout: setup +0.206 ns and hold +0.138 ns at
8.0 ns, 37.53 mW, the sign-off's own drop 0.245% (2.94 mV), DRC 0 (3 of 3), LVS 25 of
25, gatesim 24 of 24, rtl 7 of 7, mutants 28 of 30 and 18 of 20 (survivors 17, 18, 94
and 107), coverage 99.8% and 99.6%, 56,821 synthesized cells by the sign-off's count.
Its ``--record`` left the ``xpdr_125`` rows of ``runs/signoff.csv`` unchanged.

Run S, release 1.3
------------------

The three-link run started at 18:27, once run R's DRC had begun, and ended at 20:35
(128 min, at most 19,825 MB)::

    SIGNOFF OPEN xpdr (not signed off): 28 passed; open: electrical; not applicable:
                 frozen, rebuilt, levels, faults, record

Its figures equal run N's on the same layout: setup +0.624 ns and hold +0.124 ns at
8.695 ns, 36.15 mW, the sign-off's own drop 0.238% (2.85 mV), DRC 0 (3 of 3), LVS 25 of
25, crossings 15 of 15, gatesim 24 of 24, rtl 7 of 7, mutants 28 of 30 and 18 of 20
(survivors 17, 18, 94 and 107), coverage 99.6% and 99.1%, 55,553 synthesized cells by
the sign-off's count. Its ``--record`` left the ``xpdr`` rows of ``runs/signoff.csv``
unchanged. The scheduler ended with "3 of 3 runs ended in SIGNOFF PASS or SIGNOFF OPEN".

The project's scripts, derivative
---------------------------------

After the three runs, ``make signoff-scripts-xpdr_4link`` ran on the derivative's final
netlist and run Q's files, and every target in it passed or rejected its bad case:

* ``scan-sim``: 20 chains shifted, 0 failed; ``xcheck`` 7 of 7 in each netlist run, and
  ``xcheck-case`` rejects both bad inputs; ``scan-irq-case`` rejects the swapped gate.
* ``ir-report`` at 1.25 times run Q's power: VDD 0.350% (4.20 mV), VSS 0.344%, worst of
  2,722 clock cells 0.350%, against 2% and 1.5%.
* ``closure`` and ``corner-timing`` (six mode and corner sessions each) wrote their
  summaries; ``derivative-check-floorplan`` passed all checks with the new north order.
* ``derivative-equiv``: EQUIVALENT, the final netlist against the RTL.
* ``derivative-irq-arrivals``: spread 0.961 ns at slow and 0.604 ns at fast (0.964 and
  0.618 with the skew between the sources).
* ``derivative-mbist-enable``: worst slack 11.104 ns at slow and 14.920 ns at fast.
* ``derivative-timing-bar-case``, ``derivative-regions`` with its case,
  ``derivative-bench-r12``, ``derivative-bench-case``, ``derivative-bist-enable-case``,
  ``derivative-held-nets-case``, ``rates-bench`` at four links (init_write and
  apply_reset, BENCH PASS) and ``irq-arrivals-case`` passed.

The project's scripts, grade and release 1.3
--------------------------------------------

``make signoff-scripts-xpdr_125`` passed as the derivative's did: scan shift 20 of 20,
``xcheck`` 7 of 7 on the RTL and the netlist with its case, drop at 1.25 times run R's
power VDD 0.307% and VSS 0.306% (2,108 clock cells, worst 0.307%), ``grade-equiv``
EQUIVALENT, irq spread 1.089 ns at slow and 0.657 ns at fast, the grade's benches at
8.695 ns and 8.3 ns, the MBIST enable report, ``rates-bench`` at 8.0 ns and every case.

``make signoff-scripts-xpdr`` stopped at ``corner-timing``: the flow's own timing of the
final layout gave the func and mbist modes' slow-corner setup 32.2 ps below run S's
(+0.5916 against +0.6238 ns), over the 25 ps that the target allows without a named
cause, and ``flow/xpdr/corner_causes.tsv`` named none. Both reports time the same worst
path, from the phase difference's ``step[0]`` to the results SRAM's ``A_DIN[37]``: in
the flow the clock reaches the launching flop 20.8 ps and the SRAM 18.1 ps earlier, and
the data path takes 38.8 ps longer on a load within 0.1% of the sign-off's. That cause
went into the table (168a58f) and the target was run again in the same clean checkout,
with the rest of the three-link scripts and the last cases (``make signoff-scripts-xpdr``
then ``ir-report-case check-backend-cases pad-load pad-load-case closure-case``, exit 0):
scan shift 20 of 20, ``xcheck`` with its case, drop VDD 0.297% and VSS 0.273% at 1.25
times run S's power, ``final-equiv`` EQUIVALENT, irq spread 0.896 ns at slow and 0.594 ns
at fast, ``check-floorplan`` with its case, ``timing-bar-case``, ``held-nets-case``,
``rates-bench`` and ``rates-bench-case``, and ``pad-load`` 69 of 69 pad corners.

The check showed a second weakness. The grade's and the derivative's cause tables had
let their corner timing pass with rows written for releases 2.0 and 3.0, which name
other paths and figures: the target matches a row by mode, corner and check, not by
path. Their rows were rewritten from the path reports of runs R and Q (7289123), which
show the same pattern (the grade's worst flow path is 54.2 ps below the sign-off's
timing of that path and 27.0 ps below the sign-off's own worst; the derivative's 33.0 ps
on the same path), and ``make grade-corner-timing derivative-corner-timing`` passed
again with them. In all three the flow's slack is the lower; where in the delay
calculation or the nets' resistance the data path's extra delay comes from was not
traced.

Not run
-------

* No release run (``--release``); each would fail on the ``spi_miso`` row.
* The make run was not one uninterrupted ``make signoff``: its three-link scripts were
  run again after the cause row was committed, as above.
