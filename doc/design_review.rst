Design review
=============

The plan was reviewed before any design work, from the requirements and the plan
alone, by working concrete cases through it. A second round of cases came later from
a reading of the plan and the requirements. The table keeps each finding, the fix
that the specification now carries, and the bench run or sign-off check that covers
it. Bench runs are named by their ``+test=`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The NCO wrap carry is registered, so an epoch on the sample after a wrap latched
       the old cycle count with the new fraction (a quarter of epochs at a rate of
       0x4000_0000, one chip on the code NCO), which is exactly the integer the scorer
       resolves.
     - high
     - The latched phase is ``cycles + carry`` with the fraction of the same state
       (specification, NCO).
     - ``epoch_carry``: an epoch on the carry-pending sample of every NCO, against the
       model.
   * - R2
     - A ``dac_clk`` made by a register on ``adc_clk`` toggles at 20 MHz only, and an
       in-phase forward through identical pads leaves about -0.7 ns of hold at the DAC
       pins into 10 pF.
     - high
     - ``adc_clk`` is forwarded in phase through one clock cell as a generated clock on
       the port; hold is restored by delay on the data lines; setup counts rise to rise,
       so the duty cycle does not enter (specification, Clocks).
     - Sign-off slack, DAC output setup and hold at slow and fast; ``turnaround``
       captures on ``dac_clk`` rises at 40 MHz.
   * - R3
     - An SPI reset synchronizer on ``spi_sck`` releases only after two clock edges of
       the first frame, so the first write after a reset turned into a read of another
       address; a frame cut short could send a phantom word.
     - high
     - The frame logic is reset by ``spi_cs_n`` high or the chip reset and needs no
       synchronizer; the transfer toggles are outside the frame reset.
     - ``spi_frames``: write and read back in the first frame after each reset; frames
       cut at every bit count.
   * - R4
     - Host access to a candidate SRAM during scoring either stalls the scorer (and
       breaks 256 cycles per link) or gives the scorer stale data.
     - medium
     - During a pass, host reads of candidate SRAMs return zero with a busy flag and
       writes are dropped with a sticky error; on the dump and results SRAMs the unit
       wins, and the host waits at most two cycles at a dump SRAM and three at the
       results SRAM (D8).
     - ``host_collisions``, both orders, every SRAM.
   * - R5
     - Counting the pipeline fill into the scoring figure makes 256 cycles per link
       impossible.
     - medium
     - Links are scored back to back; the figure is first to last read of a link,
       inclusive; the fill is reported apart (``SCORE_SPAN``, ``SCORE_FILL``).
     - ``workload`` prints both figures; goal at most 256.
   * - R6
     - The locked cell ceiling (64,000) lets synthesis reach three times the estimate.
     - medium
     - No change. The estimate sets ``NUM_LINKS``; the ceiling only stops a runaway
       synthesis.
     - First synthesis count in runs/ and the README.
   * - R7
     - The link bands between SRAM strips were over-full with the register file and
       MBIST in them (78 to 85% density before hold buffers).
     - medium
     - Register file and MBIST moved east, ADC FIFO into the west channel; bands sized
       from the synthesized area near 64%.
     - Floorplan check in CI (utilization, band density); placement record in runs/.
   * - R8
     - Decap does not lower static drop, so a clock buffer at 1.4% stays there.
     - medium
     - Straps over the link bands are sized for 1.2% at clock cells at the measured
       power; tree buffers beside strap vias.
     - Sign-off ir on the virus run and the clock-cell drop script.
   * - R9
     - MBIST started during scoring or a dump breaks the macro's rule of no access in the
       cycle before and after ``A_BIST_EN`` changes, and functional clock gates starve
       March C-.
     - medium
     - MBIST freezes dumps, scoring and host access, with two idle cycles each way; each
       macro's gate is enabled by any functional, host or MBIST access.
     - ``mbist``: started mid-scoring, mid-dump and with ``adc_clk`` stopped.
   * - R10
     - The turnaround delay changed by one sample (25 ns, 7.5 m of range) between resets
       because both FIFOs' synchronizer latency depends on the clock phase.
     - medium
     - DAC reads start exactly 12 ``adc_clk`` cycles after the first ADC FIFO write that
       follows a sample-path reset, counted in the sample domain.
     - ``turnaround``: delay over several resets at different phases.
   * - R11
     - With the link's clock gated on the sample strobe, most rate writes from the loop
       unit (which land in cycles without a sample) were lost.
     - medium
     - Rate registers are outside the sample-strobe gate, and rates apply at a stated
       sample index.
     - ``loop_latency`` and ``workload`` check each rate against the model; mutants on
       gate enables.
   * - R12
     - The output pads' Liberty caps the pad pin near 2.1 pF, below the 10 pF board load.
     - medium
     - Pad pins listed as macro pins with that reason; their tables reach the load.
     - Sign-off electrical, every mode.
   * - R13
     - A short ``adc_clk`` branch for ADC hold breaks the rule that registers on port
       paths arrive within 300 ps of each other, west against east.
     - medium
     - Balanced ``adc_clk`` tree; ADC hold restored by delay on the data inputs.
     - Sign-off clocks (port skew) and slack (input hold).
   * - R14
     - The east edge had no IOVDD beside 21 DAC outputs switching at 16 mA.
     - medium
     - An IOVDD and IOVSS pair on each of the ADC and DAC edges.
     - Pad-side check of the floorplan script in CI.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The tone NCO follows the carrier, so a received tone delayed by a quarter cycle
       left the latched tone phase, the wide lane and the best integer unchanged.
     - high
     - The loop unit turns each tone prompt into a residual angle with the shared
       CORDIC after the rate writes; the phase measurement adds the residuals (and the
       carrier error) to the latched NCO phases (specification, Residuals and Phase
       measurement).
     - ``tone_delay``.
   * - S2
     - Latching all phases in one core cycle could take the link NCOs at sample k+1
       and the return at sample k, an error of 0.125 cycle at 5 MHz on about a third of
       PPS epochs.
     - high
     - The epoch marks one sample, carried with it on the sample bus; every NCO latches
       its phase for that sample with one carry rule.
     - ``epoch_sample`` and ``epoch_carry``.
   * - S3
     - The return followed the link in rate only, so a change of return link left the
       code offset, and truncating the turnaround product made the carrier slip a cycle
       every few minutes.
     - high
     - A write of ``RETURN_CTRL`` arms a realignment that loads the return code and tone
       state from the link at the next epoch sample; the return carrier NCO keeps the
       whole 64-bit product (62-bit fraction), so no rounding accumulates.
     - ``return_realign``; model comparison of DAC samples.
   * - S4
     - A chip reset ending inside an SPI frame restarted the frame logic mid-word, so
       the next 16 data bits became a header and could write any register.
     - high
     - A frame-enable flag, cleared by the chip reset and set when ``spi_cs_n`` is seen
       high, holds the frame logic in reset for the rest of that frame.
     - ``spi_frames``: chip reset ending mid-frame.
   * - S5
     - A refused candidate read returned a zero that the host could not tell from data,
       because the pass could end before the host read the status.
     - medium
     - Every refused read sets the sticky ``cand_read_refused`` bit, cleared only by the
       host.
     - ``host_collisions``.

ECO 1, epoch hold
-----------------

The epoch hold of release 1.1 was worked cycle by cycle through the patched RTL and the
specification. *T* is the cycle in which an epoch sample reaches ``phase_meas``. The
links' copy of the sample bus carries it in the same cycle, because both copies load
from the bus on the same edge and take the same sample-path reset. The return sees it
in *T* + 2. The pass that an epoch accepted in *T* starts is active from *T* + 1, and
its last cycle *P* is the one in which the last link's word 0 is written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Epoch in the first cycle of a pass. The epoch in *T* is accepted with
       ``epoch_hold`` low, so the links latch in *T* and the return in *T* + 2. A
       second epoch in *T* + 1 meets ``pass_active`` high. The link latch gates stay
       closed, and its mark is cleared on the way to the return, so ``return_sample``
       has no mark in *T* + 3. ``epoch_overrun`` is set.
     - none
     - Works as specified.
     - ``epoch_hold``: every sample an epoch, passes started in *P* + 1 of the pass
       before, with a held sample in their *T* + 1.
   * - E2
     - Epoch in *P* - 1, in *P* and in *P* + 1. ``pass_active`` falls after *P*,
       so the first two are held and flagged and the third is accepted and latched
       everywhere. ``results_ready`` rises in *P* + 1. The RTL is right, but the
       specification gives no cycle for "while a pass runs". In 1.0 that decided only
       the overrun bit, while now it decides which phases every later result word
       and DAC sample carries.
     - low
     - Fixed. Results now states that a pass runs from the cycle after its epoch
       sample reaches ``phase_meas`` to the cycle in which the last link's word 0 is
       written, and that an epoch sample reaching ``phase_meas`` in the cycle
       ``results_ready`` rises is scored.
     - ``epoch_hold``: samples in *P* - 1, *P* and *P* + 1 of three passes in a row.
   * - E3
     - Epoch during MBIST. The start write sets ``freeze`` from the next cycle, and it
       stays set while MBIST drains a pass and up to the end of RELEASE. An epoch in
       the start cycle is accepted and its pass then runs under the drain. Every
       epoch from the next cycle to the last frozen cycle is held. The first epoch
       with ``freeze`` low is accepted. Outside the measurement reset, ``accept``
       and ``epoch_hold`` are exact complements for an epoch sample, so no cycle
       exists in which an epoch is neither scored nor held.
     - none
     - Works as specified.
     - ``epoch_hold``: MBIST started at the end of a pass with a realignment armed,
       and the first scored epoch after it. The exact start and end cycles are not
       placed. They rest on the complement above.
   * - E4
     - Link disabled or in soft reset. ``take`` is low, so the gate opens only for the
       clear in the first stopped cycle, whatever ``epoch_hold`` is, and the latch is
       zeroed as in 1.0. A link enabled in the cycle of a held epoch has ``take``
       high but the gate stays closed. It reports zeros until the next scored epoch,
       and the pass in progress differences it as it stood at its own epoch.
     - none
     - Works as specified (a stopped link reports zeros, and a held sample is not
       latched).
     - ``epoch_hold``: link 1 disabled and link 2 in reset through a scored and a
       held pulse. The clear and the re-enable in the held cycle are not placed.
       They should be added to that section.
   * - E5
     - Two epochs in one pass, or ``EPOCH_PERIOD`` shorter than a pass. Both are
       held, the sticky bit is set once, ``epoch_count`` moves only on the pass's
       last word, and the next pass starts on the first epoch after *P*.
     - none
     - Works as specified.
     - ``epoch_hold``: every sample an epoch and ``EPOCH_PERIOD`` 200.
   * - E6
     - PPS and internal source, and a glitching PPS. The mark is formed in
       ``sample_bus`` ahead of the hold, and a held PPS epoch is dropped, not kept
       for later. A glitch that is scored still makes its pass and leaves the true
       pulse held, and only ``ERRORS.epoch_overrun`` shows it.
     - none
     - This is what the change request asks for. The host must still keep epochs a
       pass apart.
     - ``epoch_hold``: PPS pulses in a pass, after the PPS candidate cases of the
       former ``epoch_sample`` run.
   * - E7
     - Realignment armed through ``RETURN_CTRL`` against the two-cycle offset. The
       return's mark is cleared from ``epoch_hold`` of *T*, the cycle in which the
       links decide, so a held epoch reaches neither the return's latch nor
       ``realign`` in *T* + 2, and ``armed`` stays set. On a scored epoch the return
       loads in *T* + 2 the state that the selected link latched in *T*. An arm
       written in *T* + 1 still catches it, as in 1.0.
     - none
     - Works as specified.
     - ``epoch_hold``: PPS realignment with a pulse in the pass, and realignment
       armed across MBIST. ``return_realign`` for scored epochs.
   * - E8
     - Measurement reset around an epoch. In the reset ``epoch_hold`` is low, so an
       epoch there is neither scored nor flagged, and the links and the return latch
       it. An armed return realigns on it. A held epoch in *T* followed by the reset
       in *T* + 1 is held in both copies, because the decision is taken in *T*.
       The Results text says that an armed realignment waits for the next scored
       epoch, which is wrong for an epoch in the measurement reset. The outcome table
       of the interface document says that nothing latches an epoch during MBIST,
       which is wrong while ``CTRL`` holds the measurement reset.
     - low
     - Fixed. Results now says "waits for the next epoch sample that is not held",
       and the outcome table has its own row for an epoch during the measurement reset.
     - None. No bench run places an epoch inside the measurement reset; this stays an
       open item of release 1.1.
   * - E9
     - Specification text elsewhere. The Realignment paragraph of the return
       generator still says the next epoch sample that arrives while the return is
       enabled. The integration notes keep the open item that an epoch in a pass
       replaces the phases of the links not yet differenced.
     - low
     - Fixed in the Realignment paragraph and the integration notes' open items. In
       1.1 the pass finishes on its own epoch and the held epoch is lost, which
       ``ERRORS.epoch_overrun`` reports.
     - Reading.
   * - E10
     - Capture cycle 16, result words and DAC samples. The capture holds only the
       residuals and ``CODE_TO_WL``. The link and local phases are read live in each
       link's eight steps, from *T* + 16 on, well after the return's latch in *T* + 2.
       With the hold nothing moves them until *P* + 1. Word 0 and ``epoch_count`` are
       unchanged. DAC samples differ from 1.0 only through a realignment that now
       waits.
     - none
     - Works as specified.
     - ``epoch_hold`` compares every result word and DAC sample with the model.
   * - E11
     - Scan, test mode and clock gates. The new term enters the latch gate's enable
       ahead of the gating cell, and ``scan_en`` opens the gate in shift as for every
       other gate. ``epoch_hold`` is made from three ``clk`` flops (``pass_active``,
       the MBIST freeze and ``CTRL.meas_rst``), so the enable neither glitches at the
       cell nor crosses a clock. The new path runs from ``phase_meas`` to the gates of
       all three link bands.
     - none
     - The clock-gating setup of the link latch gates is to be checked on the ECO
       netlist.
     - Sign-off ``equiv``, ``gatesim`` and slack on the ECO netlist.

The table was worked through the patched RTL and the specification by reading. At
that time the twelve existing bench runs passed on the patched RTL with the release 1.0
model, and none of them placed an epoch in a pass or in MBIST where the latch would be
seen. The ``epoch_hold`` run was then finished. It passes on the patched RTL, and on
release 1.0's RTL it fails with the release 1.1 model and passes with the model set to
release 1.0 (run record "ECO 1"). Three cases named above are still not placed by it:
the clear and re-enable cycles of a link on a held epoch, the exact start and end
cycles of MBIST, and an epoch in the measurement reset.

ECO 2, irq from results_ready and ERRORS
----------------------------------------

The ``irq`` cases of release 1.2 were worked through the patched RTL, the change request,
the specification and the interface document, before the layout script was written.
Where a simulation could show a case, a probe
bench outside the project drove it on the RTL. *S* is the SCK rise that toggles the
SPI request of an access, and *P* the last cycle of a pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Each source alone. ``irq = results_ready || error_pending`` with
       ``error_pending = |errors``. ``IRQ_CLEAR``, the W1C write and ``STATUS`` act as
       in release 1.1.
     - none
     - Works as requested.
     - ``irq_sources``, sign-off ``equiv``
   * - R2
     - An ``ERRORS`` bit set while ``results_ready`` is high, cleared in either order.
       ``irq`` stays high on the source left and falls when the second clears, at the
       fourth ``clk`` rise after *S* for a W1C and the fifth for ``IRQ_CLEAR``.
     - none
     - Works as requested.
     - ``irq_sources``, both orders
   * - R3
     - The cycle at which ``irq`` changes after each source sets or clears was given
       nowhere.
     - medium
     - Fixed. The specification (Interrupt) gives the ``clk`` rise for each source.
     - ``irq_sources``, every cycle compared with the model
   * - R4
     - The 8 ns bound on ``irq`` counts from the source flop's clock pin, so the pin
       settles up to about 2.6 ns of clock insertion later than the bound suggests.
     - low
     - Fixed in the specification (Interrupt). The record gives each source's arrival.
     - sign-off slack on ``irq``, ECO 2's source report
   * - R5
     - After a clearing write the pin settles up to about 65 ns after *S*, later than
       the frame's last SCK fall. A host that samples ``irq`` at once after raising
       ``spi_cs_n`` sees the old level.
     - low
     - Fixed. The integration notes tell the host to sample no earlier than 100 ns
       after ``spi_cs_n`` rises.
     - none in simulation, which has no delays
   * - R6
     - ``IRQ_CLEAR`` or a W1C in the cycle in which the hardware sets the same source.
       A bit set in the cycle of its W1C stays set, and ``pass_done`` wins over
       ``irq_clear``. With ``irq_clear`` one cycle before *P*, ``irq`` is low for one
       cycle and then high on the new results.
     - none
     - No event is lost.
     - ``irq_sources``, clears one cycle before, in and after *P*, and a W1C on a held
       epoch
   * - R7
     - One source clears at the rise at which another sets. In logic ``irq`` stays
       high. At the pin it can fall for the difference of the two path delays.
     - medium
     - Stated in the specification (Interrupt), the interface document and the
       constraints' reason for the bound. The host treats ``irq`` as a level and reads
       ``STATUS`` and ``ERRORS`` again after each clear. The record gives the spread of
       the six sources' arrivals, which bounds the pulse.
     - ECO 2's source report. No simulation shows it.
   * - R8
     - A source on a MUX2 select pin, or one that reaches the OR twice, would let
       ``irq`` glitch when that source changes alone.
     - medium
     - Fixed in the plan. The OR is a tree of NOR, AOI21, NAND and an inverter, each
       source enters one gate, and no MUX2 is used (specification, Spare cells).
     - the plan, and sign-off ``equiv`` for the function
   * - R9
     - A W1C clears a bit that set after the host's read, and an ``ERRORS`` bit left
       set hides every later ``results_ready`` edge. There is no mask.
     - low
     - The integration notes tell the host to write 1 only to the bits it read. No
       mask is added, since the change request asks for none.
     - ``irq_sources``
   * - R10
     - A read frame's prefetch into a pass sets ``cand_read_refused`` for a word the
       host never receives, and in release 1.2 that raises ``irq``.
     - none
     - Already in the interface document, now with ``irq``.
     - ``irq_sources``, read-ahead case
   * - R11
     - Chip reset and the first cycle after it. Every source flop clears with
       ``rst_n``, so ``irq`` falls without a clock and is low in the first cycle.
     - none
     - Works as requested.
     - ``irq_sources``, ``make xcheck`` and ``make xcheck-case`` on ECO 2's netlist
   * - R12
     - No soft reset clears ``ERRORS``, so ``irq`` stays high through each of them
       while a bit is set. In release 1.1 the measurement reset always lowered ``irq``.
     - low
     - Stated in the specification (Interrupt).
     - ``irq_sources``, each soft reset with and without a bit set
   * - R13
     - While MBIST runs the refusal bits never set, because no host memory access is
       forwarded, and an epoch sets ``epoch_overrun`` and so ``irq``.
     - low
     - Stated in the specification (Interrupt).
     - ``irq_sources``, MBIST part
   * - R14
     - A pass that MBIST waits for sets ``results_ready`` and ``irq``, and MBIST then
       overwrites the results SRAM. This holds in every release.
     - low
     - Stated in the interface document's outcome table. The RTL is left as it is.
     - ``irq_sources``, epoch on MBIST's start strobe
   * - R15
     - In scan shift ``irq`` follows the six source flops through the OR, all on chain
       12, and is not a scan output.
     - low
     - Stated in the specification and the integration notes. The tester masks
       ``irq`` in shift.
     - ``make scan-sim`` passes every chain, but neither checks nor masks ``irq``
   * - R16
     - ``make xcheck-case`` looked for a flop behind the ``irq`` pad through buffers
       only, so on ECO 2's netlist it would stop before the OR.
     - low
     - Fixed. The script follows every input of the OR to a flop with a reset.
     - ``make xcheck-case`` on ECO 2's netlist, in ``make signoff``
   * - R17
     - ECO 1's ``epoch_hold`` run took the first ``irq`` rise as the end of a pass, so
       on the ECO 2 RTL it failed when a held epoch raised ``irq`` first.
     - medium
     - Fixed in the bench. The sequence now takes the pass length from a lone epoch and
       the MBIST window from the model, and runs inside ``irq_sources``.
     - ``irq_sources``
   * - R18
     - The model held no ``results_ready``, no ``irq`` and of the ``ERRORS`` bits only
       ``epoch_overrun``, and the documents described release 1.1.
     - medium
     - Fixed. The model has a cycle model of every source and a release 1.1 setting,
       and the documents describe release 1.2.
     - ``irq_sources``, failing on release 1.1's RTL
   * - R19
     - ``adc_overflow`` can't be set alone from the pins. The DAC FIFO, about 6
       samples deep in use, runs dry before the ADC FIFO fills.
     - low
     - Listed as a miss of the bench. ``irq_sources`` stops the clock to set both bits
       and clears ``dac_underflow`` to leave ``adc_overflow`` alone.
     - ``irq_sources``, with that cause

The table was worked through the patched RTL by reading and with a probe bench that
forced the coinciding writes and error pulses at the register file's ports. The
``irq_sources`` run was written after it and covers the cases named above. It replaces
``epoch_hold`` in the bench's list, because the sign-off takes at most twelve runs,
and runs ECO 1's epoch-hold sequence after its own cases. It also places the epoch
cases that ECO 1 left out: an epoch in the measurement reset and in the first cycle
after it, on a link's clear and re-enable cycles, and on MBIST's start strobe, first
and last frozen cycles and first free cycle. None of them failed. The run is judged
every cycle against the model in its internal-epoch sections, and not in the PPS
sections, where an epoch has two candidate samples.

125 MHz grade
-------------

Release 1.2's function was worked through at a ``clk`` period of 8.0 ns from its patched
RTL, the specification, the grade's constraints and the slow-corner Liberty of both SRAM
macros. ``adc_clk`` and ``dac_clk`` stay at 25 ns, ``spi_sck`` at 100 ns and scan shift
at 50 ns. The twelve bench runs of release 1.2 were run on its RTL with
``+period_ns=8.0``, and again with 8.695 for reference. Release 1.2's routed layout
(run H's netlist and slow extraction) was timed against the grade's functional
constraints. The grade is laid out anew, so those figures show where the margins lie
and sign off nothing. Synchronizer MTBF takes the stage-to-stage slack of that layout
and an assumed tau and T0, because the kit gives neither. As in the ECO 2 table, *h* is
the ``clk`` rise that takes an SPI request and *P* the last cycle of a pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - Synchronizers into ``clk`` (``pps``, ``spi_cs_n``, the SPI request toggle, the
       ADC FIFO write pointer with its live flag, the DAC FIFO read pointer, the
       overflow and underflow toggles, the core reset). Each first stage loses
       0.695 ns of resolution time. In release 1.2's layout at 8.0 ns the slack from
       first to second stage is 6.91 to 6.99 ns, and 6.16 ns for the reset
       synchronizer. With tau 100 ps and T0 200 ps (assumed), a pointer changing at
       40 MHz goes from 4e19 to 3e16 years, and with tau 150 ps from 4e8 to 3e6 years.
       A reset release fails with a probability of 4e-29 at tau 100 ps. The
       synchronizers on ``adc_clk`` and ``spi_sck`` keep about 23.9 ns and 99 ns.
     - none
     - No change. MTBF falls by a factor of about 1,100 at tau 100 ps and 110 at
       tau 150 ps, and stays above a million years for every synchronizer but the one
       in G2.
     - Computed in the review notes. Sign-off ``crossings`` checks the structure only.
   * - G2
     - DAC underflow synchronizer in release 1.2's layout. Its first stage drives the
       second through a buffer of 1.07 ns and carries a load that makes its own
       clock-to-Q 1.06 ns, so 4.56 ns of resolution time is left at 8.0 ns (5.26 ns at
       8.695 ns). With the toggle changing on every ``adc_clk`` rise, which happens only
       while reads find the DAC FIFO empty, MTBF is 2e6 years at tau 100 ps and half a
       year at tau 150 ps. A failure there delays or repeats a sticky ``ERRORS`` bit.
     - low
     - Fixed in the grade's constraints: the path from each first stage is held to
       2 ns (Synchronizer stages), so at least 6 ns of the period is left to resolve
       whatever the layout adds. Releases 1.0 to 1.2 keep their constraints.
     - Sign-off ``slack`` on that bound, on the grade's layout.
   * - G3
     - The 8.0 ns bound between clocks now equals one core period. Gray-coded pointers
       need a bit skew below the time between two changes. The pointers launched on
       ``clk`` (ADC FIFO read, DAC FIFO write) change at least two cycles (16 ns) apart
       while samples arrive every 25 ns, and on consecutive cycles only when the ADC
       FIFO drains after ``clk`` has stopped. At 115 MHz the bound lay 0.695 ns inside
       the period. At 125 MHz it no longer covers that case once the launch clock skew,
       which the bound ignores, is added. In release 1.2's layout every crossing into
       ``clk`` takes at most 2.7 ns and every crossing out of it at most 5.1 ns.
     - low
     - Fixed in the grade's constraints: the clock-to-clock bounds are 6.0 ns, inside
       the period again. The other bounds (``rst_n``, ``pps``, ``irq``, ``spi_cs_n`` and
       the ADC scan-data pins) keep their 8 ns share.
     - Sign-off ``slack`` and ``constrained`` for the bound. ``irq_sources`` stops
       ``clk`` and drains a full ADC FIFO without delays.
   * - G4
     - Both FIFOs against the clock ratio (3.125 core cycles per sample, 2.875 at
       115 MHz). A word written at an ``adc_clk`` rise is read 16 to 24 ns later (17.4 to
       26.1 ns at 115 MHz), one ``clk`` rise more if its pointer resolves late. The ADC
       FIFO holds at most two words and its write side counts at most 4 of 16. From the
       ADC FIFO write to the DAC FIFO write takes 64 to 72 ns (70 to 78 ns at 115 MHz),
       80 ns with a late rise. With reads from 12 ``adc_clk`` cycles after the first
       write, the DAC FIFO holds 8 or 9 words at both clocks, its write side counts at
       most 10 of 16 and its read side sees 6 to 8 words at each read.
     - none
     - No change. Neither FIFO can overflow or underflow in normal operation at either
       clock, and the delay from ADC pins to DAC pins stays 15 ``adc_clk`` cycles. The
       specification's 6 entries are the read side's view.
     - ``turnaround`` at 8.0 ns (15 cycles), ``resets``, ``workload``. Occupancy from the
       event model in the review notes.
   * - G5
     - SPI request and answer. An SCK period is 12.5 core cycles (11.5 at 115 MHz). A
       request reaches the register file at *h* + 2, and a memory read answers about 10
       cycles after *h*. The first read word of a frame allows 6 SCK periods (600 ns,
       75 cycles) from the header's last bit to the answer, and each later word 31
       periods. Held write data are taken at *h* + 2, at least 16 ns after their SCK
       rise, against their 8 ns bound. The frame-enable flag needs ``spi_cs_n`` high for
       3 cycles of its 100 ns gap. No RTL counts ``clk`` cycles against SCK.
     - none
     - No change. A faster ``clk`` only shortens the core side of each handshake.
     - ``spi_frames`` and ``host_collisions`` at 8.0 ns. The bench's own frame plan in
       core cycles is G14.
   * - G6
     - SRAM reads at 8.0 ns. The slow Liberty gives 6.31 to 6.73 ns from clock to data
       for the 512x64 macro and 5.04 to 5.46 ns for the 256x64 macro, a 0.4 ns minimum
       pulse width and no minimum period, so the read path sets the limit. Input setup
       is at most 0.97 ns and hold at most 1.38 ns, on the BIST and functional pins
       alike. Release 1.2's layout keeps 0.22 ns (candidate SRAM B) to 0.34 ns at the
       read registers, against about 0.9 ns at 8.695 ns. On the worst path the macro
       clock comes 0.32 ns later than its register's. Another 0.22 ns on a gated macro
       clock or on a data wire fails.
     - medium
     - The grade's layout must keep each read register beside its macro and the macro's
       clock gate near the leaf of that register. Margins in the specification should
       give about 0.2 ns for the grade.
     - Sign-off ``slack``, functional and MBIST modes, slow corner. The bench has no
       delays.
   * - G7
     - MBIST duration. March C- takes 5,120 cycles on all six macros in parallel (the
       results SRAM drops addresses from 256 up), 40.96 us at 125 MHz against 44.52 us.
       The freeze lasts 5,130 cycles (41.04 us) from the start, and up to 819 cycles
       more when a pass must end first (47.6 us in all, 51.7 us at 115 MHz).
     - none
     - The integration notes give 44.5 us, which becomes 41.0 us for the grade.
     - ``mbist`` and ``mbist_faults`` at 8.0 ns. ``irq_sources`` measures 5,130 frozen
       cycles at both clocks.
   * - G8
     - ``A_BIST_EN`` has no timing arc in the Liberty, so the net from MBIST's enable
       flop to the six macros is unconstrained. MBIST leaves two idle cycles on each side
       of its change, 16 ns at 125 MHz (17.4 ns at 115 MHz). In release 1.2's layout it
       settles 6.63 ns after the ``clk`` edge at the pin.
     - low
     - Fixed for the grade. Its constraints bound the net to the six ``A_BIST_EN`` pins to
       16 ns, which makes each pin an endpoint. An assertion in the grade's RTL patch
       (``dump_memory`` and ``phase_meas``) requires two cycles with no BIST or functional
       access to each macro on each side of every change of the enable. The closure
       report counts the bound as tightening, since the pins have no check.
     - Sign-off ``slack`` and ``exceptions`` in the functional and MBIST modes.
       ``make grade-mbist-enable`` reports the arrival at each pin with the sign-off's
       parasitics (run record "Release 2.0 run"). ``make grade-bist-enable-case``: the
       assertion stops the ``mbist`` run when LEAVE is cut to one cycle.
   * - G9
     - Pass against the shortest epoch. A pass ends 819 cycles after its epoch sample
       reaches ``phase_meas``, 6.55 us or 262 samples at 125 MHz against 7.12 us or 285
       samples. The shortest epoch is 2,048 samples (51.2 us), so a pass fills 12.8% of
       it (13.9%). Pass steps count ``clk`` cycles from a ``clk`` event only. The loop
       unit is busy about 153 cycles with three links dumping together, 49 samples
       (53 at 115 MHz), inside the 64 samples kept clear of resets and epochs. An
       integration period of 800 samples is 2,500 cycles (2,300).
     - none
     - No change. Every relation counts samples or ``clk`` cycles on both sides, and
       each margin in samples grows at 125 MHz.
     - ``workload`` (span 256, fill 48), ``loop_latency`` (26), ``epoch_carry``,
       ``tone_delay``, and the pass measured by ``irq_sources``, all at 8.0 ns.
   * - G10
     - Mode changes and resets. ``test_mode`` and ``scan_en`` are static in each mode,
       MBIST runs in functional mode on ``clk``, and every clock shifts at 50 ns. The
       sample-path reset crosses to ``adc_clk`` through a synchronizer and is held for a
       whole SPI word (3.2 us). The ADC FIFO's read side waits for the write side to show
       its reset, and the turnaround count starts on the first write. Link, measurement
       and MBIST steps count ``clk`` cycles only. The chip reset needs four cycles of each
       clock.
     - none
     - No change. Nothing is timed in ``clk`` cycles against another clock.
     - ``resets``, ``spi_frames``, ``mbist`` and the soft-reset and MBIST cases of
       ``irq_sources`` at 8.0 ns.
   * - G11
     - Rates and constants. Every NCO rate is a fraction of a cycle per sample
       (``CODE_RATE_INIT`` in half chips per sample), ``INT_LEN`` and ``EPOCH_PERIOD``
       count samples, and ``TURNAROUND_CYCLES`` counts ``adc_clk`` cycles. The RTL and
       the model hold no constant derived from 115 MHz, and the bench sets its clock from
       ``+period_ns`` and measures the step between rises.
     - none
     - No change. No result word or DAC sample depends on the ``clk`` period.
     - Every run at 8.0 ns compares results and DAC samples with the model.
   * - G12
     - The 8 ns bound on ``irq`` now equals one period. Counted from the ``clk`` pin, the
       pin settles up to about 10.8 ns after the rise that changes its source, after the
       next rise. Release 1.2's layout takes 6.63 ns. After a clearing frame the pin
       settles about 62 ns after the word's last SCK rise (65 ns at 115 MHz).
     - none
     - No change. Nothing on the chip samples ``irq``, the host waits 100 ns, and a
       glitch is still over within the bound.
     - Sign-off ``slack`` (``irq`` bound). ``irq_sources`` judges the pin each cycle
       without delays.
   * - G13
     - Release 1.2's routed layout at 8.0 ns, slow corner. The worst setup slack is
       -0.11 ns, from the SPI host address into ``host_rdata[21]`` (+0.585 ns at
       8.695 ns). Three endpoints fail and 59 lie within 0.3 ns, among them the MBIST
       compare of the results SRAM (0.20 ns), a results SRAM data input (0.19 ns) and the
       loop unit's multiplier (0.16 ns). Recovery keeps 3.05 ns.
     - medium
     - Release 1.2's layout can't serve the grade, which is laid out anew at 8.0 ns.
       These are the paths to watch.
     - Sign-off ``slack``, every mode and corner, on the grade's layout.
   * - G14
     - ``irq_sources`` fails at ``+period_ns=8.0`` on release 1.2's RTL with 11 errors.
       It plans one-word writes 599 to 601 core cycles apart (``IRQ_CLEAR`` at *P* + 300
       and a W1C at *P* + 900), 4.8 us at 8.0 ns, while a write frame and its gap take
       about 4.95 us. Four frames start 134 to 158 ns late, land 17 to 20 cycles after
       their plan, and the model checks at those cycles fail. Its MBIST check counts
       5,000 cycles as 1,740 samples, which holds at 8.695 ns only. At 8.0 ns they are
       1,600 samples, and the first epoch scored after MBIST came 1,702 samples after the
       start. The run passes at 8.695 ns, has one error at 8.3 ns and 11 errors at
       8.2, 8.1 and 8.0 ns. The pin matched the model in all 294,518 judged cycles.
     - high
     - Fixed for the grade in ``grade/bench.patch``, which ``make grade-source`` applies
       after ECO 2's bench patch. It changes the schedule of ``irq_sources`` alone. Each
       write that follows another planned write lies at least 5,217 ns after it (600
       cycles at 8.695 ns, 653 at 8.0 ns), and the MBIST check counts the samples of
       5,000 cycles from ``+period_ns`` (1,740 at 8.695 ns, 1,601 at 8.0 ns). Every check
       stays at its event.
     - ``make grade-bench-115``: on release 1.2's sources at 8.695 ns the patched run's log
       equals the locked run's. ``make grade-bench-83``: the grade's bench passes at
       8.3 ns. ``make grade-bench-case`` (in CI): release 1.1's RTL fails it at 8.0 ns.
       Sign-off ``bench``, ``gatesim``, ``mutants`` and ``coverage`` on the grade's own
       configuration at 8.0 ns.
   * - G15
     - The ``workload`` figure counts core cycles over a run of nearly fixed length
       (386 us at 8.0 ns, 390 us at 8.695 ns), so it grows with the ``clk`` rate. It
       reads 48,307 at 8.0 ns against 44,840, under the locked
       goal of 49,999 by 1,692 cycles. Fitted to both points, the run passes down to
       about 7.7 ns.
     - low
     - No change for 125 MHz. A faster grade would miss the goal with no change in the
       chip.
     - ``workload`` and sign-off ``goals``.
   * - G16
     - Texts and a side bench still at 115 MHz. The specification gives 8.695 ns in its
       opening and Clocks, 2,300 cycles for 800 samples and 0.9 ns of SRAM read margin.
       The interface pin table, the integration notes (Clocks, the board budget table,
       the MBIST time of 44.5 us, capture timed at 115 MHz, about 65 ns for ``irq``) and
       the README give the same clock. The ``pps`` minimum of two ``clk`` periods becomes
       16 ns. The unknown-state bench runs ``clk`` at a fixed 8.695 ns, which does not
       change what it checks.
     - low
     - Fixed. The specification names the grade beside the 115 MHz parts, and the
       integration notes and the README give its clock and the figures of G7, G9 and G12.
     - Reading.
   * - G17
     - Power and supply drop. Switching power on ``clk`` grows about 8.7%. Run H measured
       34.9 mW at 115 MHz (10.8 mW in the pads, 7.7 mW in the clock network) and 0.23%
       of static drop against the 1.6% bar.
     - none
     - No change. The drop follows the core current and stays far below the bar.
     - Sign-off ``power`` and ``ir`` on the grade's layout.

Every case above was worked from the RTL by reading, and from the runs and timing named;
the bench runs and the re-timing of release 1.2's layout used run H's build. The bench
runs have no delays, so G2, G3, G6, G8 and G13 rest on timing of the grade's own layout,
which the sign-off judges. G8 and G14 were fixed in the grade's constraints, RTL patch
and bench patch. No test yet places the clock-stop drain of G3 with delays.

Four-link derivative
--------------------

The derivative's review was held while its first layout ran, from the plan, the floorplan
scripts and the RTL: release 1.2's with the derivative's patch, ``NUM_LINKS`` at 4, seven
macros, ``clk`` at 8.695 ns. Where a simulation could show a case, the review used the derivative's
own run of the locked bench (``make derivative-ci``, twelve runs) and a probe bench of
``phase_meas`` outside the project. *T* is the cycle in which an epoch sample reaches
``phase_meas``, *P* the last cycle of its pass, and *c* the cycle in which a link takes the
last sample of a period.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Cell ceiling. Read as a hard count, the sign-off's ``cells`` item fails the
       derivative, whose first synthesis gave 71,156 cells. The locked ceiling is 64,000,
       twice the planned 32,000.
     - medium
     - The sign-off allows 1.5 times the locked ceiling, 96,000 logic cells.
     - Sign-off ``size``.
   * - D2
     - Outline. Four links in release 1.0's die would start at 64% utilization and would
       still pass a ceiling on the die alone.
     - medium
     - The goal now bounds the die from both sides, 7,300,000 to 7,700,000 um2.
     - Sign-off ``goals``, and the utilization that the floorplan reports.
   * - D3
     - Memory. Two sign-off runs side by side, one of them the derivative's, would use more
       than the machine's 48 GB.
     - medium
     - The scheduler takes a peak for each configuration and starts a run only when memory
       holds that peak beside the runs already going.
     - The scheduler's per-configuration peaks (``SIGNOFF_PEAK_xpdr_4link``) and the whole
       run's memory log.
   * - D4
     - Bands. After scan and repair, two links' logic takes about 440,000 um2. A band
       beside two SRAMs is 784 by about 600 um, which holds about 301,000 um2 at the 64%
       cap.
     - medium
     - The bands reach east past the centre channel, up to the east edge of the candidate
       SRAMs and around them and the keep-out, and the 64% cap covers the whole of each
       band. Placed, band 0 holds 41.6% and band 1 42.3% of its free area, and 26% to 63%
       of each link's registers lie in its own band; the rest lie between the bands.
     - ``make derivative-regions`` and its bad case, and the layout picture.
   * - D5
     - Workload. At four links the run takes about 49,830 cycles (49,825 in the
       derivative's CI run), which leaves less than 200 cycles below the goal of 49,999.
       The fourth link's 13-word setup frame adds about 4,990 cycles to release 1.2's
       44,840.
     - low
     - No change. Adding one more setup word to the workload would use up the margin.
     - The bench's ``workload`` figure and sign-off ``goals``.
   * - D6
     - ``irq_sources`` fails at four links with 19 errors. Its schedule puts internal
       epochs 700 samples (2,012 cycles) apart for a pass of about 819 cycles, and a pass
       now ends at *T* + 1,075. Three things break. First, the ``IRQ_CLEAR`` planned at
       *P* + 1,002 lands 65 cycles after the next epoch. The next case then takes the epoch
       after that, and finds the flag still set by the pass in between (cycle 50,209).
       Second, an MBIST start planned 5,131 cycles before an epoch falls about 170 cycles
       before a pass ends. MBIST waits for it and ends 167 cycles after the planned last
       cycle, so the epoch meant for the first free cycle is held. Third, a drained MBIST
       ends 6,204 cycles after its epoch, after the third epoch at 6,036. The pin matched
       the model in all 324,826 judged cycles, so the RTL is not at fault.
     - high
     - The locked bench stays. As for the grade (G14), the derivative's bench patch
       (``derivative/bench.patch``) changes the schedule of ``irq_sources`` alone. The
       ``IRQ_CLEAR`` lands at the earlier of *P* + 1,000 and 100 cycles before the next
       epoch, and the W1C 600 cycles before it. A drained MBIST that ends after the awaited
       epoch waits one epoch more. In each of the two MBIST loops ``adc_clk`` is held low
       once for about 2.35 us after an epoch, so that the MBIST start falls clear of a
       pass. Every write, read and check stays. None of the three changes acts at three
       links.
     - ``+test=irq_sources`` in sign-off ``bench`` (all twelve runs pass), ``make
       derivative-bench-r12`` (release 1.2's sources at three links pass) and ``make
       derivative-bench-case`` (release 1.1's RTL fails).
   * - D7
     - ``mbist_faults`` never plants a fault in link 3's dump SRAM. Its four runs fault
       macros 0, 1 and 2; 0, 4 and 5; 1, 4 and 6; and 2, 5 and 6 (``MBIST_STATUS`` 0x0701,
       0x3101, 0x5201 and 0x6401 in the derivative's run). A chip whose bit 11 never sets
       passes every run, for example one with macro 3 on the ``g_absent`` branch
       (``mbist.sv`` line 192). Four runs of three faults hold 12 faults, fewer than two
       for each of seven macros.
     - medium
     - None in release 3.0. A fifth ``mbist_faults`` run that faults each of the seven
       macros in two runs would close it.
     - No test yet. Listed as a weakness of the derivative's bench.
   * - D8
     - A host access to the results SRAM can wait three cycles, not two. For link *k* from
       1 to ``NUM_LINKS`` - 2, with *t* its first candidate read, the unit writes in
       *t* + 2 to *t* + 4: word 2 of link *k* + 1, word 0 of link *k* - 1, then word 1 of
       link *k* + 1. In the probe bench a read requested in *T* + 306 is held to *T* + 309
       and answered in *T* + 311, and the next window opens at *T* + 562. The specification
       (Host access to the memories) and the comment at ``phase_meas.sv`` line 253 say at
       most two. Reachable at three links as well, once a pass.
     - low
     - Only the text changes, to three cycles. The register file waits for the answer, and
       a memory read still answers well inside an SPI word (G5).
     - No test yet. ``host_collisions`` compares the data and does not check the wait.
   * - D9
     - The bound of two periods (17.39 ns) on the ``A_BIST_EN`` net lets the enable reach
       a macro in the second idle cycle after its flop changes. The kit's note forbids an
       access in the cycle before or after the change. The flop changes at the rise that
       begins ENTER. A 12 ns net, inside the bound, changes the pin in ENTER's second
       cycle, and the first March write comes in the next cycle, the one right after the
       change. The first dump write after RELEASE meets the exit the same way. The net is
       longest at four links, out to link 3's SRAM in the north-west. The grade's 16 ns
       (G8) has the same gap.
     - low
     - The constraints keep the two-period bound of G8. On the derivative's layout the
       latest arrival at the seven pins is 7.19 ns at the slow corner (slack 10.204 ns
       against 17.39 ns), inside one period, so this layout also meets the tighter bound.
     - ``make derivative-mbist-enable``, which reports each pin's arrival. No check holds
       the arrival to one period.
   * - D10
     - The documents describe three links. For a host written from them, link 3's page
       reads zero (interface, "link 3 in this chip"). Candidate SRAM B holds link 2 alone,
       each sample makes nine mixers, and ``mbist_faults`` plants six stuck-at faults
       (specification). The integration notes give a pass of 819 cycles and an MBIST time
       of 44.5 us.
     - low
     - The derivative's documents name four links, twelve mixers and seven macros. They
       give candidate B to links 2 and 3, and the 1,075-cycle pass with MBIST's drain.
     - Reading.

Several cases worked out and are not in the table. Arbitration serves links 0 to 3 in
order when all four dump in cycle *c*. ``LOOP_LATENCY`` reads 26 without contention. With
four dumps at once, the fourth dump's rates come 161 cycles after its strobe, below the age
counter's saturation at 255, and its tone B residual is written at the end of *c* + 184.
That is the 64th sample after the dump, so the plan's 64-sample window for resets still
holds, but with no cycle to spare, where three links had 16 samples. Candidate SRAM B
reads link 2 at words 0 to 255 and link 3 at words 256 to 511. ``SCORE_SPAN`` is 256 and
``SCORE_FILL`` 48. A pass writes 16 result words, so the ring holds exactly 16 epochs and
``RESULT_PTR`` is 16 times the epoch count modulo 16. ``CTRL``, ``STATUS``, the fourth link
page, the dump window and ``MBIST_STATUS`` bits 14 to 8 decode at four links. MBIST clears
all seven macros, and its 5,130-cycle run is unchanged. The remaining bench runs pass at
four links. The floorplan's trunk, results SRAM and keep-out checks hold for a 2016 um
core, and the band straps cover both bands. Reading out one epoch takes about 105 us of
SPI, longer than the shortest epoch (51.2 us). The specification sets no readout rate, so
this is not counted here.
