Molfetta-XPDR specification
===========================

Molfetta-XPDR is the receiver and coherent return path of a two-way carrier-phase
ranging transponder for spacecraft flying in formation. One complex ADC stream
(10-bit I and Q at 40 Msps) carries the signals of the partner spacecraft, three in
this chip (``NUM_LINKS``; the RTL also builds with four).
Each partner is tracked by its own link channel, which closes a carrier-aided code
loop through a loop unit shared by all links. One link is the return link: the chip
regenerates its carrier at a set turnaround ratio, with its code and tones, and
sends the result to a 10-bit I/Q DAC at 40 Msps. At every epoch the chip latches the
phases of all received and local signals, differences them, resolves the wide-lane
integer from a list of candidates, and leaves the results for the host, which reads
them over SPI.

The chip is built on IHP SG13G2 as a flat core in a 70-pad ring with seal ring and
fill. The core clock is 115 MHz (8.695 ns). The 125 MHz grade (release 2.0) has release
1.2's function, die and pad ring, laid out anew with the core clock and MBIST at 125 MHz
(8.0 ns); every other clock and budget is that of the 115 MHz parts.

This document is the specification. Ports, the SPI frame, the register map and the
result format are in the interface document (doc/interface.rst). The reference model
in ``model/`` computes every value below bit for bit.

Data flow
---------

Data flows west to east across the die:

#. ``adc_capture`` registers I and Q at each rise of ``adc_clk``.
#. ``adc_fifo`` (16 entries, Gray-coded pointers) moves each sample into the ``clk``
   domain. At most one sample is read per core cycle.
#. ``sample_bus`` numbers the samples, marks the epoch sample and broadcasts every
   sample through one register copy per link and one for the return generator.
#. Each ``link`` mixes the sample with its carrier and tone NCOs, correlates against
   its PN code and dumps its correlators at the end of each integration period.
#. ``loop_unit`` takes the dumps one at a time, runs the discriminators and loop
   filters, and writes new rates to the link and, for the return link, to the return.
#. ``return_gen`` produces one output sample for each input sample.
#. ``dac_fifo`` moves the output samples back into the ``adc_clk`` domain, and
   ``dac_out`` drives the DAC pads and forwards ``dac_clk``.
#. ``phase_meas`` differences the latched phases at each epoch and scores the
   candidates. ``reg_file`` and ``spi_slave`` give the host its registers and every
   memory. ``mbist`` tests every SRAM macro.

Normal operation
----------------

The host writes each link's settings, enables the links, and selects the return link.
Every link then runs the same sample stream. After each integration period the loop
unit updates the link's rates within 32 core cycles. The new rates are used from a
fixed later sample, so the result does not depend on contention in the loop unit.
At each epoch, from the PPS pin or an internal sample counter, the phase measurement
scores 256 candidates per link, writes four result words per link and raises ``irq``.

Sample numbering and the epoch
------------------------------

``sample_bus`` counts the samples that it reads from the ADC FIFO, modulo 2\ :sup:`16`,
from 0 after the sample path leaves reset. The count travels with the sample as its
index.

The epoch comes from the rising edge of ``pps`` or from the internal epoch counter,
as ``EPOCH_CTRL`` selects. The marked sample is the epoch sample for every unit.

* Internal: ``sample_bus`` counts every sample it reads, from 0 after the sample path
  leaves reset, and wraps the count at ``EPOCH_PERIOD``. With the internal source
  selected, the sample read at count ``EPOCH_PERIOD - 1`` is the epoch sample, so
  epoch samples are exactly predictable from the sample-path reset. The count runs
  whichever source is selected, and the measurement reset does not touch it.
  ``EPOCH_PERIOD`` written at or below the running count makes the next sample the
  epoch sample.
* PPS: ``phase_meas`` takes ``pps`` through a two-flop synchronizer on ``clk`` and an
  edge detector. The request is high for the one cycle that begins at the second
  ``clk`` rise to see ``pps`` high, and marks the first sample that ``sample_bus`` reads
  in that cycle or later. A request that arrives while an earlier one waits for its
  sample is merged with it. A request that arrives while the sample path is in reset
  is dropped.

Index 0 is the sample captured at the third ``adc_clk`` rise after ``rst_n`` rises, or
after ``clk`` rise *h* + 3 of the ``CTRL`` write that releases the sample path (*h* as
under Interrupt), or one rise later when that edge falls in the synchronizer's setup
window.

A host write that the register file takes in the cycle that begins at rise *h* + 2
first affects the sample that ``sample_bus`` reads in the cycle that begins at rise
*h* + 2 + *d*:

========================================================  ========
write                                                     *d*
========================================================  ========
``RETURN_CTRL``                                           -2
sample-path reset, at the return (its copy of the bus     -1
drops the samples in flight)
``LINK_CTRL``, ``INT_LEN``, link and measurement resets   0
``EPOCH_CTRL``, sample-path reset at the links            1
``EPOCH_PERIOD``                                          2
========================================================  ========

Seen from the pins, number the ``clk`` rises. Let *p* be the rise at which the first
synchronizer flop takes the rising edge of ``pps``, and *w* the rise at which the
ADC FIFO's pointer synchronizer takes the write of a sample, which is the ``adc_clk``
rise after its capture. The request is in the cycle that begins at rise *p* + 1, and
``sample_bus`` reads the sample in the cycle that begins at rise *w* + 2, so the epoch
sample is the first sample with *w* >= *p* - 1. Normally *w* is the first rise after
the write and *p* the first rise at or after the ``pps`` edge (*r*). An edge inside the
setup window of the first flop can be taken one rise late, so two samples are
candidates:

#. the first sample with *w* >= *r* - 1 (edge taken at *r*);
#. the first sample with *w* >= *r* (edge taken at *r* + 1).

They are the same sample unless the first is read in the cycle that begins at rise
*r* + 1, and otherwise consecutive. A write inside the setup window of the pointer
synchronizer is likewise taken one rise late, which can move the candidates one sample
earlier.

NCO
---

Every NCO in the chip has the same form. The phase is a 32-bit fraction of a cycle
and a 16-bit cycle count above it. On each sample the fraction gains the rate, modulo
2\ :sup:`32`. The carry out of that sum is registered, and the cycle count adds the
registered carry on the next sample, so the fraction accumulator stays a
single-cycle loop.

The state before the step of sample *k* is ``(cycles, carry, frac)``. Sample *k* is
mixed with ``frac`` of that state. The step is then::

    {carry_out, frac'} = frac + rate
    cycles'            = cycles + carry
    carry'             = carry_out

The phase of an NCO at sample *k* is defined as ``{cycles + carry, frac}`` of the
state before the step of sample *k*, 48 bits. Adding the pending carry keeps the
latched pair consistent when the epoch sample falls in the cycle after a wrap.

The return carrier NCO has a 62-bit fraction, so that the product of a 32-bit rate and
the turnaround ratio is used in full (see Return generator). Its phase is reported
as the cycle count and the upper 32 bits of the fraction. Bits 63 and 62 of its rate
(whole cycles per sample) are dropped, because a return carrier at or above the sample
rate is outside the range of the chip.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

Mixers and the return composite use the upper six bits *n* of the phase fraction::

    cos_lut(n) = round(63 * cos(2 * pi * (n + 0.5) / 64))
    sin_lut(n) = round(63 * sin(2 * pi * (n + 0.5) / 64))

The values are 7-bit signed. ``scripts/gen_tables.py`` writes them into
``rtl/xpdr_tables_pkg.sv``.

Link
----

A link has a carrier NCO and mixer, a code NCO with a PN generator and early, prompt
and late correlators, two tone NCOs with their mixers and prompt correlators, an
integration timer, dump registers and a 512x64 dump SRAM. Every stage of the link
pipeline is one core cycle and is enabled by the sample strobe, so a link accepts one
sample per core cycle.

Enable and start
~~~~~~~~~~~~~~~~

While ``LINK_CTRL.enable`` is 0 the link holds its NCOs, accumulators, timer and
dump count at zero and accepts no sample. The first sample after ``enable`` is set
starts period 0. Its rates are the initial rates from ``CARRIER_RATE_INIT``,
``CODE_RATE_INIT``, ``TONE_A_RATE_INIT`` and ``TONE_B_RATE_INIT``, the LFSR is loaded
with ``PN_SEED`` and the chip register with zeros. A disabled link reads zero in its
rate, ``DUMP`` and ``DUMP_COUNT`` registers.

Mixers
~~~~~~

Each mixer turns the sample (``i``, ``q``, 10-bit signed) by minus the NCO phase.
With ``c = cos_lut(n)`` and ``s = sin_lut(n)``::

    bb_i = (i * c + q * s) >>> 6
    bb_q = (q * c - i * s) >>> 6

The products are registered before the sum. ``bb_i`` and ``bb_q`` are 11-bit signed
(the shift is arithmetic, rounding toward minus infinity). The carrier mixer and both
tone mixers take the raw sample, which makes nine mixers on every sample with three
links.

Code NCO and PN generator
~~~~~~~~~~~~~~~~~~~~~~~~~

The code NCO counts half chips: its rate is the number of half chips per sample times
2\ :sup:`32`, and its cycle count is a half-chip count. The PN generator is a 10-bit
Fibonacci LFSR for x\ :sup:`10` + x\ :sup:`3` + 1 with output ``lfsr[0]``; a step
shifts right and puts ``lfsr[0] ^ lfsr[3]`` into bit 9. A three-bit chip register
holds early, prompt and late.

On a sample whose state has ``carry = 1`` (a half-chip boundary was passed on the
previous sample), after that sample is correlated:

* the chip register shifts: ``late <= prompt``, ``prompt <= early``,
  ``early <= lfsr[0]``;
* if the half-chip count after this step is even, the LFSR steps.

Early, prompt and late are therefore half a chip apart. A chip value of 0 means +1
and 1 means -1.

Correlators
~~~~~~~~~~~

Per sample, with the carrier mixer output ``bb`` and each chip as a sign::

    early  += sign(early) * bb      prompt += sign(prompt) * bb      late += sign(late) * bb
    tone_a += bb_tone_a             tone_b += bb_tone_b

Each of the ten accumulators (I and Q of early, prompt, late, tone A and tone B) is
28-bit signed. The longest period is 40,000 samples of at most 1,024 in magnitude,
less than 2\ :sup:`26`, so no accumulator can overflow and none saturates.

Integration and dumps
~~~~~~~~~~~~~~~~~~~~~

``INT_LEN`` is the number of samples in a period, 800 (20 us) to 40,000 (1 ms). A
value outside that range is taken as it is written; values below 64 are undefined.
``INT_LEN`` written at or below a running period's count ends that period only when
its 16-bit count wraps, so write ``INT_LEN`` while the link is disabled.
After the last sample of a period is accumulated, the ten accumulators are copied to
the dump registers and cleared, the dump count increments, and the link raises its
dump strobe to the loop unit for one cycle. The prompt dump is written to the dump
SRAM at address ``dump_count mod 512`` (before the increment) as::

    word[63:36] = prompt_q     word[35:8] = prompt_i     word[7:0] = dump_count[7:0]

The dump registers are behind their own clock gate, enabled only in the dump cycle.

Rates and their apply sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop unit writes rates with an apply index: the index of the first sample of
period *n* + 2, where *n* is the period of the dump. The link holds the new rates and
uses them from the sample whose index equals the apply index. Waiting rates keep
waiting through a sample-path reset, which restarts the index from 0, and a newer
write replaces them. The write lands in
a register that is not behind the sample-strobe clock gate, so a write in a cycle
without a sample is kept. The loop needs at most a few hundred cycles even with all
links dumping together, while a period is at least 800 samples (2,300 cycles), so
the apply sample always lies ahead of the write.

With ``LINK_CTRL.loop_closed`` at 0 the loop unit still computes the discriminators
and residuals, but writes no rate to the link or the return, so the initial rates stay
and a return on that link keeps its last rates (zero after the chip reset).

Epoch latch
~~~~~~~~~~~

On the epoch sample the link latches the phases of its four NCOs (carrier, code, tone
A, tone B) as defined under NCO, and its code state (code and tone NCO states
including their pending carries, the LFSR and the chip register, all as before the
step). These stay until the next epoch sample. A link that is disabled or in reset
reports zeros. In release 1.1 an epoch sample that sets the epoch-overrun bit is not
latched (Results).

Loop unit
---------

The loop unit serves the links one dump at a time. A round-robin arbiter takes the
lowest-numbered pending link after the last one served. A dump that waits while the
loop unit is busy is kept; a second dump of the same link before the first is taken
replaces it. Every computation below is done for each dump, whether or not the link's
loop is closed.

A link that is reset or disabled loses its dump in the loop unit, whether the dump
waits or is being served. From the first cycle in which the link is inactive, the loop
unit writes nothing more of that dump: no rates to the link or the return, and no
integrator, error or residual, even if the link is enabled again before the dump's
turn ends. What was written before that cycle stays. The return is not reset with the
link, so rates already written to it are used from their apply sample, and a reset
ahead of the rate write leaves the return on its earlier rates until the apply sample
of the restarted link's first dump. The rates are written at most 32 cycles after the
dump strobe without contention and the last residual 19 cycles later, so with every
link dumping together only a reset within 64 samples after a dump of the link meets
its dump in the loop unit.

Latency budget from the dump strobe to the last rate register written, without
contention:

=========================================================  ======
stage                                                      cycles
=========================================================  ======
arbiter and capture of the dump                            2
CORDIC on prompt I and Q, two iterations a cycle;          9
early and late envelopes and the divider in parallel
carrier and code loop filters on one pipelined multiplier  7
rate products: two tones, return carrier                   8
register writes to the link and the return                 2
spare                                                      4
total                                                      32
=========================================================  ======

After the rates are written the CORDIC turns the tone A and tone B prompts into
their residual angles, outside the latency path.

CORDIC
~~~~~~

The carrier discriminator is the angle of (``prompt_i``, ``prompt_q``), computed by a
vectoring CORDIC in units of 2\ :sup:`-16` cycle:

#. Normalize: take the smallest shift *s* at which both ``x >>> s`` and ``y >>> s``
   lie in [-2\ :sup:`17`, 2\ :sup:`17`), and use the shifted values.
#. If x < 0, negate x and y and start with z = 0x8000; otherwise z = 0.
#. For k = 0 to 15: if y >= 0 then ``x += y >>> k``, ``y -= x_old >>> k``,
   ``z += atan_step(k)``; else ``x -= y >>> k``, ``y += x_old >>> k``,
   ``z -= atan_step(k)``. x and y are 21-bit signed and z is 16 bits, modulo
   2\ :sup:`16`.
#. The angle is z as a 16-bit signed number.

``atan_step(k) = round(atan(2^-k) / (2 pi) * 2^16)`` is in the same generated
package as the sine table.

Code discriminator
~~~~~~~~~~~~~~~~~~

The envelope of a correlator is ``max(|i|, |q|) + (min(|i|, |q|) >> 1)``, 29 bits.
With ``E`` and ``L`` the early and late envelopes::

    code_error = sign(E - L) * min(32767, floor(|E - L| * 2^15 / (E + L)))

and 0 when ``E + L`` is 0. The divider returns two quotient bits a cycle for eight
cycles.

Loop filters
~~~~~~~~~~~~

All sums are modulo 2\ :sup:`32`; ``carrier_error`` is the CORDIC angle,
``code_error`` the code discriminator, each 16-bit signed, and products of two 16-bit
signed numbers are 32-bit signed::

    carrier_int'  = carrier_int + CARRIER_KI * carrier_error
    carrier_rate  = carrier_init + carrier_int' + CARRIER_KP * carrier_error
    code_rate     = (carrier_rate * CODE_RATIO)[61:30] + CODE_K * code_error
    tone_a_rate   = (carrier_rate * TONE_A_RATIO)[61:30]
    tone_b_rate   = (carrier_rate * TONE_B_RATIO)[61:30]

``carrier_init`` is the ``CARRIER_RATE_INIT`` that the link took at its enable. The
ratio products are unsigned 32 by 32 bits. ``carrier_int`` is kept per link and
cleared when the link is disabled or reset. When the link is the return link and the
return is enabled, the return gets::

    return_carrier_rate = carrier_rate * TURNAROUND     (the whole 64-bit product)
    return_code_rate    = code_rate
    return_tone_rates   = tone_a_rate, tone_b_rate

with the same apply index as the link.

Residuals
~~~~~~~~~

The loop unit keeps, per link, the last carrier error and the tone A and tone B
residual angles (CORDIC on each tone's prompt I and Q). The phase measurement adds
them to the latched NCO phases (see Phase measurement), because the NCO alone follows
the carrier and would not show a delay of the tone itself.

Return generator
----------------

The return generator has its own copy of the sample bus, two core cycles behind the
links' copies, and produces one output sample for each input sample, whether or not
the return is enabled. Its NCOs are a carrier NCO with a 62-bit fraction, a code NCO
with LFSR and chip register, and two tone NCOs, all stepped as under NCO and Link.

With the return disabled the NCOs hold and the output is zero. A disabled return
still latches its held phases on the epoch sample and puts written rates into use on
their apply sample. While enabled, each output sample is::

    b      = (prompt ? -128 : 128) + (cos_lut(tone_a) >>> 1) + (cos_lut(tone_b) >>> 1)
    dac_i  = (b * cos_lut(carrier)) >>> 5
    dac_q  = (b * sin_lut(carrier)) >>> 5

where each table index is the upper six bits of that NCO's fraction, and ``b`` is
9-bit signed. The results are 10-bit signed. Output sample *k* uses the NCO states
before the step of sample *k*.

Rates from the loop unit are used from the sample whose index equals their apply
index.

Realignment. A write to ``RETURN_CTRL`` arms a realignment. On the next epoch sample
that arrives while the return is enabled (and, in release 1.1, is not held; see
Results), the return loads its code NCO, LFSR, chip register and both tone NCOs from the code
state that the selected link latched on that same sample, and steps from there. From
then on its code and tones equal the link's prompt code and tones, because both use
the same rates from the same samples. The carrier is not realigned; it stays coherent
because its rate is the exact product and never rounded. On the realignment sample the
output and the return's latched phases use the loaded state. A return link at or above
``LINK_COUNT`` gets no rates, and a realignment loads zeros.

The local phases for the phase measurement are the return's carrier, code, tone A and
tone B phases, latched on the epoch sample like a link's.

Turnaround delay
~~~~~~~~~~~~~~~~

``dac_fifo`` starts its reads exactly ``TURNAROUND_CYCLES`` = 12 ``adc_clk`` cycles
after the first ADC FIFO write that follows a sample-path reset, counted in the
``adc_clk`` domain, and then reads on every cycle. An empty FIFO at a read gives a
zero sample and sets the sticky underflow bit. The delay from an ADC pin sample to
its DAC pin sample is therefore the same after every reset, whatever the phase
between the clocks. The worst path through both FIFOs and the return generator is
about 8 cycles, so 12 leaves margin and keeps at most 6 entries in the DAC FIFO.

Phase measurement
-----------------

Each epoch sample reaches ``phase_meas`` on its own copy of the bus. Sixteen core
cycles later every unit has latched its phases for that sample, and the unit
computes, per link::

    rx_carrier = link carrier phase + (carrier_error << 16)
    rx_tone_a  = link tone A phase  + (tone_a_residual << 16)
    rx_tone_b  = link tone B phase  + (tone_b_residual << 16)
    rx_code    = link code phase

    d_carrier  = rx_carrier - local carrier
    d_code     = rx_code    - local code
    d_tone_a   = rx_tone_a  - local tone A
    d_tone_b   = rx_tone_b  - local tone B
    wide_lane  = d_tone_a - d_tone_b

All values are 48 bits (16-bit cycles, 32-bit fraction) modulo 2\ :sup:`48`, and each
residual is sign-extended before the shift. The code-derived range in wide-lane
cycles is::

    code_range = (d_code[47:16] * CODE_TO_WL)[55:24]

signed 32 by 32 bits, Q16.16 of wide-lane cycles.

Candidates and scores
~~~~~~~~~~~~~~~~~~~~~

Candidate SRAM A holds links 0 and 1, B links 2 and 3, 256 words each (link *k* at
``(k mod 2) * 256``). A candidate word is ``{N[31:0], bias[31:0]}``, both signed,
``bias`` in Q16.16 of wide-lane cycles. Its score is::

    error = code_range - ((N << 16) + wide_lane[31:16] + bias)      (32-bit, modulo)
    score = |error|                                                  (32-bit unsigned)

The best candidate is the lowest score, the lowest index on a tie.

The scorer reads one candidate per cycle. Links are scored in order 0 to
``NUM_LINKS - 1`` back to back with no bubble, so each link takes exactly 256 cycles
from its first read to its last, inclusive. The fill, from the epoch sample's
arrival at ``phase_meas`` to the first candidate read, is fixed and is printed apart
by the workload run.

Results
~~~~~~~

Each link gives four result words, written to the 256x64 results SRAM as a ring at
the result write pointer, which then advances by four:

====  =================================================================
word  contents
====  =================================================================
0     ``{epoch_count[15:0], 6'b0, link[1:0], best_index[7:0], best_score[31:0]}``
1     ``{16'b0, d_carrier[47:0]}``
2     ``{16'b0, d_code[47:0]}``
3     ``{16'b0, wide_lane[47:0]}``
====  =================================================================

A link's words 1 to 3 are written before its first candidate read, and word 0 after
its last. ``epoch_count`` counts the epochs that were scored, from 0 after a measurement reset;
word 0 carries the count before the increment, so the first epoch after the reset
writes 0 and ``EPOCH_COUNT`` then reads 1.
When the last link's words are written, the results-ready flag rises and stays set
until the host clears it. It drives ``irq`` (Interrupt). An epoch sample that arrives
while a pass runs, or while MBIST runs, is not scored and sets the sticky epoch-overrun
bit.

Epoch hold (release 1.1). An epoch sample that sets the epoch-overrun bit is not
latched either. ``phase_meas`` raises ``epoch_hold`` while a pass runs or MBIST runs,
but not during its own soft reset, and ``ERRORS.epoch_overrun`` is set for exactly the
epoch samples that arrive under it. An epoch sample in the measurement reset is
neither scored nor counted as an overrun, and is latched as before. In the cycle that an epoch sample reaches the links under
``epoch_hold``, their latch gates stay closed. The return's copy of the bus runs two
cycles behind, so ``sample_bus`` clears the epoch mark of that sample on its way to
the return, which therefore neither latches its phases nor realigns on it. A pass in
progress finishes on the phases of its own epoch, and an armed realignment waits for
the next epoch sample that is not held. The first scored epoch after the pass is
latched as usual.

A pass runs from the cycle after its epoch sample reaches ``phase_meas`` to the cycle
in which the last link's word 0 is written. An epoch sample that reaches ``phase_meas``
in the cycle in which the results-ready flag rises is therefore scored. MBIST holds
epochs from the second cycle after the one in which the register file takes its start
write, so an epoch in the first of them is still scored, to the end of its release
step.

Release 1.0 latches in the links and the return on every epoch sample. The
differences of a link are formed when its turn in the pass comes, so there an epoch
sample that arrives during a pass replaces the phases of the links not yet
differenced, and an armed realignment takes it. With either release the host keeps
epochs more than one pass apart (``EPOCH_PERIOD`` of at least 2,048 samples; the PPS
pin pulses once a second in flight). Release 1.1 keeps a pass correct when that fails,
and ``ERRORS.epoch_overrun`` reports it.

Host access to the memories
---------------------------

The host reaches every SRAM through 32-bit windows (interface document). Each 64-bit
word is two 32-bit halves, written with the macro's bit mask.

* Candidate SRAMs, from the epoch's acceptance to the last candidate read of the
  pass: a host read returns zero with the busy flag and sets the sticky
  read-refused bit; a host write is dropped and sets the sticky write-refused bit.
  The scorer is never stalled. Outside a pass, host access works normally.
* Dump SRAMs and the results SRAM: the unit's write wins a collision, and the host
  access waits for at most two cycles at a dump SRAM and three at the results SRAM.

With *T* the cycle in which the epoch sample reaches ``phase_meas``, the pass's last
cycle is *T* + 51 + 256 x ``NUM_LINKS`` (*T* + 819 at three links). A candidate access
is refused when its request, in the cycle that begins at rise *h* + 3 (Interrupt), falls
in *T* + 1 to *T* + 47 + 256 x ``NUM_LINKS``, the cycle of the last candidate read.

SRAM read data is registered at the macro's pins and is valid two cycles after the
request cycle.

Interrupt
---------

``irq`` is a level. In releases 1.0 and 1.1 it is the results-ready flag
(``STATUS.results_ready``) alone, and the host sees a fault only by polling ``ERRORS``.
In release 1.2 (ECO 2) ``irq`` is high while the results-ready flag or any ``ERRORS`` bit
is set, and low when all of them are clear. ``IRQ_CLEAR`` still clears the flag alone, a
write of 1 to an ``ERRORS`` bit still clears that bit, ``STATUS`` reads as before, and
every other behaviour is unchanged. What this document gives for release 1.1 therefore
holds for release 1.2 as well.

The source flops change at the ``clk`` rises below, in every release. For a host access,
*h* is the rise at which the first flop of the request synchronizer takes the request
that the SPI frame logic toggles on one of these ``spi_sck`` rises:

* the one that samples the last bit of a write word;
* the one that samples the last bit of a read header;
* the one that samples the first bit of a read word, for the word after it.

Normally *h* is the first ``clk`` rise after that ``spi_sck`` rise, and one later when the
toggle falls inside the flop's setup window. The register file takes the access in the
cycle that begins at rise *h* + 2. For the two FIFO flags, *c* is the rise at which the
first flop of the flag's synchronizer on ``clk`` takes the toggle made on the ``adc_clk``
rise at which a sample finds the ADC FIFO full, or a read finds the DAC FIFO empty.

======================  =======  ===============================================  ====================
flop                    change   cause                                            ``clk`` rise
======================  =======  ===============================================  ====================
``results_ready``       set      the last cycle of a pass (Results)               the one ending it
``results_ready``       cleared  ``IRQ_CLEAR`` written with bit 0 at 1            *h* + 4
``results_ready``       cleared  ``CTRL`` written with the measurement reset      *h* + 4
                                 bit at 1
``epoch_overrun``       set      an epoch sample reaches ``phase_meas`` under     the one ending that
                                 ``epoch_hold``                                   cycle
``cand_read_refused``   set      a refused host read of a candidate SRAM          *h* + 4
``cand_write_refused``  set      a refused host write of a candidate SRAM         *h* + 4
``adc_overflow``        set      a sample finds the ADC FIFO full                 *c* + 2
``dac_underflow``       set      a read finds the DAC FIFO empty                  *c* + 2
``ERRORS`` bit          cleared  ``ERRORS`` written with that bit at 1            *h* + 3
every source            cleared  chip reset                                       none, asynchronous
======================  =======  ===============================================  ====================

An error event in the cycle that begins at *h* + 2, in which the register file takes an
``ERRORS`` write, keeps its bit set whatever the write holds. ``IRQ_CLEAR`` acts in the
cycle that begins at *h* + 3, and a pass whose last cycle is that one keeps the flag set.
A pass that ends one cycle earlier raises the flag at *h* + 3, and the write clears it
at *h* + 4. A host that writes ``IRQ_CLEAR`` therefore learns of a pass that ended
after its last read of ``STATUS`` from ``EPOCH_COUNT``, not from the flag.

``irq`` follows the source flops through gates with no register, so the pin changes
after the same rise. The constraints bound the path from each flop's clock pin to the
``irq`` pin at 8 ns, so counted from the ``clk`` pin the insertion of the ``clk`` tree
comes on top.

Glitch (release 1.2). The OR is made of spare gates and has no register (Spare
cells), so it is not free of hazards. When one source clears at the same rise at which
another sets, ``irq`` stays high in logic but can fall for a moment at the pin, a
static hazard of the OR that is over within the bound. This happens when ``IRQ_CLEAR``
or the measurement reset clears the flag at *h* + 4 as an ``ERRORS`` bit sets, and when
an ``ERRORS`` write clears the last bit set at *h* + 3 as the flag or another bit sets.
``irq`` does not glitch while one source stays set through the rise, nor on its own
rise or fall, because then no two sources change in opposite directions. The host
must therefore:

* treat ``irq`` as a level;
* after each ``IRQ_CLEAR`` or ``ERRORS`` write, read ``STATUS`` and ``ERRORS`` again
  before it leaves its handler, because a source that set meanwhile holds ``irq`` high
  with no new rising edge;
* on an edge-triggered input, count no pulses, because a glitch gives a second rising
  edge with no new event.

``irq`` is low while the chip reset acts and in the first cycle after it, because every
source flop is cleared asynchronously and none can be set at the first rise. The
measurement reset clears the flag and leaves ``ERRORS``, which only the chip reset and
``ERRORS`` writes clear. A pass that ends in the cycle that begins at *h* + 3 of a
measurement-reset write, or earlier, has the flag cleared at *h* + 4, and a pass still
running is ended by the reset and sets no flag. The reset leaves ``ERRORS`` set, so in
release 1.2 ``irq`` stays high through it while a bit is set. Under that reset no epoch is an overrun and no candidate access is refused. The
sample-path and link resets touch no source. In MBIST an epoch sets
``ERRORS.epoch_overrun``, which raises ``irq`` in release 1.2, and host memory accesses
return zero with ``STATUS.mbist_busy`` and set no refused bit. The ``irq`` pad has no
test-mode mux, so in scan shift the pin follows what the chains shift through the source
flops, glitches included, and carries no chain.

Resets
------

``rst_n`` is asserted asynchronously and released through one reset synchronizer per
domain (``clk``, ``adc_clk``). In test mode the synchronizers are bypassed and the
tester controls reset directly.

Soft resets are bits of ``CTRL``. Each acts while its bit is 1, and the host releases
it by writing 0.

=================  ========================================  ==========================================
reset              clears                                    host access while it acts
=================  ========================================  ==========================================
chip (``rst_n``)   everything, SPI frame logic included      no SPI frame is accepted
sample path        ``adc_capture``, both FIFOs on both       DAC pins give zero; links see no sample;
                   sides, ``sample_bus`` (sample index),     ``STATUS.sample_busy`` is 1
                   the DAC turnaround count and ``dac_out``
link *k*           the link's NCOs, accumulators, dumps,     reads of the link's registers and dump
                   timer, dump count, rates and epoch        SRAM return zero with
                   latch, its pending dump and loop          ``STATUS.link_busy[k]``; writes are dropped
                   integrator in the loop unit
measurement        ``phase_meas``: epoch count, pass state,  reads of the candidate and results SRAMs
                   result pointer, results-ready flag        return zero with ``STATUS.meas_busy``;
                   (``SCORE_SPAN`` and ``SCORE_FILL`` keep   writes are dropped
                   their values)
=================  ========================================  ==========================================

A link in reset takes no sample. Settings registers in ``reg_file`` keep their values
through every soft reset. The sample-path reset reaches the ``adc_clk`` domain
through a two-flop synchronizer; the read side of the ADC FIFO stays empty until the
write side has left reset, so no stale word is read.

SPI frame logic
~~~~~~~~~~~~~~~

The frame logic on ``spi_sck`` has no reset synchronizer, because the clock is idle
between frames. It is held in reset while ``spi_cs_n`` is high, while the chip reset
is asserted, and until ``spi_cs_n`` has been seen high after the chip reset ended (the
frame-enable flag, set in the ``clk`` domain). A chip reset that ends in mid-frame
therefore leaves the rest of that frame ignored. The word-transfer toggles to the
core are outside the frame reset, so a frame cut short never sends a word.

MBIST
-----

Writing 1 to ``MBIST_CTRL.start`` runs March C- on all macros in parallel, with
all-zero and all-one backgrounds and every mask bit set::

    {⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}

over addresses 0 to 511 (the results SRAM takes addresses 0 to 255 only). ⇑ steps the
address up and ⇓ down, and MBIST runs both ⇕ elements upward. Each address sees ten
accesses, so a run lasts about 5,130 core cycles. The freeze ends 5,128 cycles after
the first idle cycle of the drain. The macro
allows no access in the cycle before or after ``A_BIST_EN`` changes, so MBIST first
freezes link dump writes, new scoring passes and host memory access, waits for a
running pass to finish, waits two idle cycles, raises ``A_BIST_EN``, waits two more,
and does the same on exit. While frozen, links keep tracking and their dump count
advances, but no dump word is written; host memory accesses return zero with
``STATUS.mbist_busy``. Each macro's clock gate is enabled by any functional, host or
MBIST access. ``MBIST_STATUS`` gives done and one fail bit per macro. The contents
of every macro are zero after a run.

March C- finds every fault of the following kinds:

* stuck-at faults, a cell held at 0 or 1;
* transition faults, a cell that cannot rise or cannot fall;
* address-decoder faults of the four classic kinds: an address that reaches no word, a
  word that no address reaches, an address that reaches several words, and several
  addresses that reach one word;
* coupling faults between cells of two words, when not linked with other faults:
  inversion and idempotent coupling (a transition in one cell inverts or sets the
  other) and state coupling (one cell's state forces the other).

Coupling between two bits of one word is found only in part, because all 64 bits of a
word are written with the same value. The bit mask and write-through paths are not
exercised, and stuck-open and data-retention faults are not targeted.

The check that MBIST finds faults is in the testbench's ``mbist_faults`` run, which plants
them in the macros' simulation models. Each macro gets a stuck-at cell (stuck-at-0 in
three macros, stuck-at-1 in the other three) and an address-decoder fault in which a
second address reaches the word of a first one and never its own, so one word answers
to two addresses and another to none. Four MBIST runs plant three faults each, and
``MBIST_STATUS`` must then show done and exactly the fail bits of the faulty macros.
Every macro is faulty in two of the runs, and for any two macros one run has the first
faulty and the second clean, so a fail bit that answers for another macro is seen.
With the faults removed, a further run must pass, and host writes and reads of the
candidate words that held faults, every link's dumps and the results of the first
epoch must match the reference model. Transition and coupling faults are not planted.

Clocks
------

===========  ==========  ====================================================================
clock        period      reaches
===========  ==========  ====================================================================
``clk``      8.695 ns    everything but the sample edges and the SPI shifter (8.0 ns in the
                         125 MHz grade)
``adc_clk``  25 ns       ADC capture, ADC FIFO write side, DAC FIFO read side, DAC outputs
``dac_clk``  25 ns       generated from ``adc_clk`` on its output pad, through one clock cell
``spi_sck``  100 ns min  SPI shift register, bit counter and MISO register
===========  ==========  ====================================================================

The three input clocks are asynchronous. Every crossing uses one of three schemes:
Gray-coded FIFO pointers, two-flop synchronizers, or a toggle handshake with held
data. There is no clock mux: in scan shift each clock pad is driven by the tester at
20 MHz and each domain has its own chains.

DAC output timing. ``dac_clk`` is ``adc_clk`` forwarded in phase through a clock cell
beside the east pads. The data leave their registers on the same ``adc_clk`` rise
that the DAC captures one period later, so setup has about 13 ns to spare and the
duty cycle of ``adc_clk`` does not enter. In phase, identical pads give about -0.7 ns
of hold at the DAC pins at 10 pF, so hold is restored by delay on the data lines
between the output registers and the pads.

Clock tree. ``clk`` enters at the south pad nearest the middle. A trunk of four
``sg13g2_buf_16`` cells climbs the channel between link 0's SRAM and candidate SRAM A to
the core's centre, at most 350 um apart, and the tree builder branches from the last one
to the link bands, the east half and the north, with leaves of at most 8 sinks (the
library's fanout limit). The trunk's buffers are marked do-not-touch before the tree is
built, because the tree builder otherwise moves and copies them. The SRAM clock pins
hang on this register tree. ``adc_clk`` and
``spi_sck`` get balanced trees from their pads.

ADC input timing. The capture registers sit beside the west pads and are clocked by
the balanced ``adc_clk`` tree. With 2 ns minimum input delay against about 2.4 ns of
insertion, hold is restored by delay on the data inputs, where setup has about 14 ns
to spare.

Scan and test
-------------

Flip-flops are replaced by scan flip-flops after the floorplan and stitched by
location after global placement. There are 20 chains: scan in on ``adc_i[9:0]`` and
``adc_q[9:0]``, scan out on ``dac_i[9:0]`` and ``dac_q[9:0]`` through the
``test_mode`` mux. Chains 0 to 17 are on ``clk``, chain 18 on ``adc_clk`` and chain 19
on ``spi_sck``; chain *c* enters on ``adc_i[c]`` (c < 10) or ``adc_q[c - 10]`` and
leaves on the DAC pad of the same number. No chain ends on a synchronizer's first
stage. ``test_mode`` and ``scan_en`` are static in each mode.

Size
----

The estimate before scan was 32,000 instances with four links (links 4 x 4,000, loop
unit 5,000, return generator 2,500, phase measurement 3,500, registers and SPI 2,500,
MBIST 1,500, FIFOs and sample bus 1,000). The first synthesis gave 71,156 cells with
four links and 55,827 with three. The kit has no full-adder cell, so every adder bit
costs about five cells, and the host map alone holds some 1,400 setting flops. Three
links come nearest the estimate, so ``NUM_LINKS`` is 3. The chip then holds six SRAM
macros (three dump SRAMs, two candidate SRAMs and the results SRAM), and candidate SRAM
B holds link 2 alone. runs/ keeps the counts.

Floorplan
---------

The core is square and sized for 53% utilization at the floorplan, counting the
synthesized standard cells and the macros:

=================================  ==================
standard cells after synthesis     938,667 um2
six macros                         843,693 um2
core at 53%                        3,363,000 um2
core outline                       1833.60 x 1833.30 um
die outline                        2553.60 x 2559.06 um
=================================  ==================

Each side of the die adds 70 um of seal-ring space, 70 um of bond pad, 180 um of pad and
40 um for the core supply ring, rounded up to the site and row grid. The outline was
fixed at RTL freeze.

The west half holds the three link SRAMs as horizontal strips with their pins facing the
logic bands. Link 0's SRAM lies at the bottom with its pins up, link 1's faces down into
the same band, and link 2's lies back to back with link 1's and faces up into the
second band, which holds one link. The two back-to-back SRAMs stand 5.22 um apart, the
first row gap that leaves the kit's 1.8 um of p-well between their n-wells, which both
draw to the edge. The height left beside the SRAMs is shared in
proportion to the links each band holds. Both bands carry a density cap of 64%, because
they draw the most power and carry the sample broadcast. The east half holds candidate
SRAM A at the bottom with its pins up, the scorer between it and candidate SRAM B (pins
down), and the results SRAM above B. The north-east keep-out is a sixth of the core
width on a side (306 um).

.. image:: img/layout_placed.png
   :width: 600
   :alt: placed chip coloured by unit: link bands beside their dump SRAMs in the west, phase measurement around the candidate SRAMs, return generator beside the DAC pads

The picture (``make picture``) shows the placed chip with each unit in its own colour.
Registers and macros keep their module path through synthesis, and every other cell
takes the unit of the nearest register over nets of at most 12 pins. Pads take the
colour of the unit they serve, and the scan enable buffers are light grey. Each link's
mixers, correlators and dump logic sit in its band beside its SRAM, while its NCOs, PN
generator, rate and epoch registers are placed east of the link SRAMs, next to the loop
unit and the register file. Link 2's band is full, so part of its tone and prompt
correlators lies east of it too.

Spare cells
~~~~~~~~~~~

Release 1.1 carries 40 spare sets for later metal-only changes. Each set holds one
each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_4``, ``sg13g2_buf_4``,
``sg13g2_mux2_2`` and ``sg13g2_a21oi_2``, and a ``sg13g2_tielo`` that holds every input
of the set low. Their outputs are left open, and every cell of a set and its tie net are
marked do-not-touch. The sets are named ``spare_NN`` (00 to 39) and stand at these
points, each moved just clear of a macro's halo or the keep-out where it fell inside:

* 16 on a 4 by 4 grid over the core (sets 00 to 15);
* 4 along each link band, in the middle of the band's cells (sets 16 to 27);
* 6 in a 3 by 2 grid over the loop unit's cells (sets 28 to 33);
* 6 in a 3 by 2 grid over the phase measurement's cells (sets 34 to 39).

The band and unit areas are the boxes that hold the middle 80% of each unit's cells in
x and in y. The ECO places the sets on free sites of release 1.0's routed layout, in
place of fill cells, and no other cell moves. Where the rows are full the legaliser
puts a cell further from its point (up to 208 um in run G).

Metal-only change (release 1.2). ECO 2 builds the OR that drives ``irq`` from spare
gates of release 1.1, and no cell is added, removed, resized or moved. Release 1.1
drives the ``irq`` pad from the results-ready flop through a buffer and a chain of four
inverters that serves the pad alone, so the OR goes in front of the chain's first
inverter and the chain carries it to the pad. The OR is a tree of NOR and NAND gates in
which each source enters once:

=============  ========  =====================================  =========================
set            gate      inputs                                 output
=============  ========  =====================================  =========================
``spare_34``   NOR2      ``ERRORS`` bits 0 and 1                n01
``spare_34``   AOI21     bit 2 on both AND inputs, bit 3        n23
``spare_34``   NAND2     n01, n23                               bits 0 to 3 set
``spare_34``   inverter  bits 0 to 3 set                        none of them set
``spare_35``   NOR2      bit 4, the buffered results-ready net  neither set
``spare_35``   NAND2     both inverted terms                    ``irq``, into the chain
=============  ========  =====================================  =========================

The first set is the one nearest the flops of bits 0 to 3, and the second the one
nearest bit 4's flop, the results-ready buffer, the chain's first inverter and the first
set, by summed distance. The ``irq`` pad's pin lies 2 mm away at the end of the chain,
so its distance is the chain's. The spare inputs that the OR uses leave the tie net, and
every other spare input stays tied.

The new wiring is drawn on Metal1 to Metal4 and Via1 to Via3, so Metal5, TopMetal1,
TopMetal2 and their vias, fill included, keep release 1.1's masks. An ``ERRORS`` net
keeps its wire, which on bit 4 runs partly on Metal5, and gains a branch from a via of
that wire to the new gate input. The buffered results-ready net, which loses the chain
and gains the NOR input, and the tie nets of the two sets are routed anew, with the six
new nets. These 14 nets are the change, and the router may move a few neighbours on
Metal2 to Metal4 to make room, so the ECO allows up to 20 rerouted nets. The spare sets
hold no flip-flop, so the OR has no register of its own, and a change that needs a
register can't be made in metal alone in releases 1.0 to 1.2.

Releases 1.3 to 3.2 (1.3, 1.4, 2.1, 2.2, 3.1 and 3.2). Each layout carries its own 40
spare sets, with the names and
points given above (at four links in the bands of links 0 to 2 only), and each set also
holds a ``sg13g2_dfrbpq_1``, so a later change that needs a register can be made in
metal. The sets are placed by the route stage
after the clock tree is built and before any wire. Every cell starts at its set's
point, and the legaliser then moves the spares alone onto free sites while every other
cell is locked, so the tree and the scan chains stay as they were. The spares are
therefore routed, extracted and compared by LVS with the rest of the chip. The flop's
clock, data and reset are on the set's tie-low net, so it is held cleared and is never
clocked. It is not a scan flop and is in no chain, because the chains are stitched at
placement, before the spares exist, and a flop with a tied clock could not shift. A
register made from a spare flop is therefore outside scan. The route stage writes the
counts and each set's point to ``reports/spares.txt`` in the build folder.

Margins
-------

* SRAM reads. Data leaves a macro 6.4 to 6.6 ns after its clock at the slow corner and is
  registered at its pins. With 0.3 ns of uncertainty, 5% derate and the register's setup,
  about 0.9 ns is left for the gate insertion of the macro clock and the wire to the
  register, which is why the read register stays beside the macro.
* SRAM inputs need up to 1.05 ns of hold at the slow corner, which hold repair adds on
  the data and mask pins.
* ADC inputs. Data change 2 to 11 ns after the ``adc_clk`` edge at the pin and are
  captured on the next edge, 25 ns later. The input pad adds 0.1 to 0.2 ns, so setup
  keeps about 14 ns once the balanced tree's insertion (about 2.4 ns at the slow corner)
  is counted. Hold is the binding side: 2 ns of data against that insertion, so delay is
  added on the data inputs between the pads and the capture registers.
* DAC outputs. The output pad takes about 4.2 ns into 10 pF at the slow corner and
  1.8 ns at the fast corner, for data and the forwarded clock alike. Setup is counted
  from one ``adc_clk`` rise to the next, so about 13 ns are left at the slow corner
  whatever the duty cycle (the 45% and 55% cases do not change a rise-to-rise path).
  Hold compares the data with ``dac_clk`` from the same edge; the data path is the
  shorter by the register and mux delays on the clock side, so delay is added on the
  data lines.
* SPI. Inputs change up to 20 ns after the falling edge of ``spi_sck`` and are sampled on
  the next rising edge, 50 ns after it at 10 MHz; MISO leaves its falling-edge register
  and must reach the pin 20 ns before the rising edge. Each side keeps about 25 ns after
  the pads.
* Host register reads. The read mux gathers a word from every unit into ``host_rdata``
  in one cycle, over wires that cross the core, and at 115 MHz it held the worst setup
  slack at the slow corner. For the 125 MHz grade (release 2.0) each register word that
  the host can read has a select flop, loaded with ``host_addr`` from a decode of the held
  SPI address, so the mux starts at flops. The held address changes only on the
  ``spi_sck`` rise that toggles the request, before rise *h*, so the decode has more than
  a whole cycle before the load at rise *h* + 2. The host's half of a candidate word is
  picked by a select of its own and not by the scorer's macro select. No access changes
  its cycle.
