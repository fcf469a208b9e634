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
       wins and the host waits at most two cycles.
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
