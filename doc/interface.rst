Interface
=========

Datong-FOE runs on one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``. This
document gives what you can see at the ports and registers of ``foe_top`` and
of each ``foe_part``. Numbers that the testbench needs are stated here once.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.125 GHz (888 ps) in functional mode, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``tap_valid``
     - in
     - 1
     - A tap beat is present
   * - ``tap_sof``
     - in
     - 1
     - The beat is beat 0 of a spectrum
   * - ``tap_data``
     - in
     - 640
     - 16 bins of the beat
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 64
     - Configuration packet
   * - ``cfg_ready``
     - out
     - 1
     - The block accepts a configuration packet
   * - ``sts_valid``, ``sts_data``
     - out
     - 1, 64
     - Status packet (read reply)
   * - ``sts_ready``
     - in
     - 1
     - The receiver accepts a status packet
   * - ``freq_valid``
     - out
     - 1
     - One-cycle pulse, a new frequency word
   * - ``freq_word``
     - out
     - 24
     - Frequency word to the derotator
   * - ``smp_in``
     - in
     - 1024
     - Equalizer sample bus from the compensator
   * - ``smp_out``
     - out
     - 1024
     - ``smp_in`` delayed by exactly two cycles
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode. It must be stable for at least two clock cycles before and after each change
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - Scan chains. Bits ``8p`` to ``8p+7`` belong to partition ``p``, bits 32 to 39 to the top. Every chain is non-inverting

Both packet ports use a valid/ready handshake. A transfer happens in a cycle
in which both valid and ready are high. A sender must hold valid and data
until the transfer. ``cfg_ready`` and ``sts_valid`` are driven from
registers and do not depend on ``cfg_valid`` or ``sts_ready`` in the same
cycle.

Tap
---

A beat carries 16 bins. Beat ``a`` (0 to 127) of a spectrum carries FFT bins
``16a`` to ``16a+15``. Bin ``j`` of the beat is ``tap_data[40j +: 40]``, packed
as ``{y_q, y_i, x_q, x_i}``, each a signed 10-bit value. ``tap_sof`` is high on
beat 0 of every spectrum and low on every other beat. ``tap_valid`` may go low
between any two beats. ``tap_sof`` and ``tap_data`` are ignored while
``tap_valid`` is low.

The per-bin power is ``P[k] = x_i^2 + x_q^2 + y_i^2 + y_q^2``, an unsigned
21-bit value (at most 4 x 512^2 = 2^20).

Averaging periods
-----------------

An averaging period is ``N = 2^k`` complete spectra. The block keeps a
32-bit sum per bin, ``acc[k] = sum of P[k]`` over the period's spectra. No
sum can wrap, because ``k`` is at most 11.

``k`` is the clamped value of the ``AVG.K`` field: ``KMIN`` if the field is
below ``KMIN`` and 11 if it is above 11, where ``KMIN`` is 4 with four lanes
and 5 with two. The clamped ``k`` and the ``CTRL.RUN`` bit are latched at the
first beat of each period. Only these latched values decide the period's
length and whether the period gets an estimate. A write to ``AVG`` or ``CTRL``
in the middle of a period takes effect at the next period.

The block counts beats with a beat counter (0 to 127) and a spectrum counter
(0 to ``N-1``). Each accepted beat is checked against them.

* A beat with ``tap_sof`` high while the beat counter is 0 is expected. If no
  period is open it opens one, with this beat as beat 0 of spectrum 0.
* A beat with ``tap_sof`` high while the beat counter is not 0 is misplaced.
  It abandons the open period, and this beat opens a new period as beat 0 of
  spectrum 0.
* A beat with ``tap_sof`` low while the beat counter is 0 and a period is open
  abandons the period. Beats are then ignored until the next ``tap_sof``.
* While a period is open and the beat counter is not 0, 256 consecutive cycles
  with ``tap_valid`` low abandon the period. Beats are then ignored until the
  next ``tap_sof``.
* With no period open, beats with ``tap_sof`` low are ignored, and the
  ignored beats are not counted as errors.

An abandoned period gives no estimate and no ``freq_valid``. Each abandon
sets ``STATUS.TAP_ERROR`` and adds one to ``TAP_ERRORS``. The next period
accumulates into the same set as the abandoned one, so an estimate that is
running on the other set is not disturbed.

The period ends with the last beat (beat 127 of spectrum ``N-1``). Its sums
are then complete, the two sets of sums swap, and the next period (opened by
the next ``tap_sof``) accumulates into the other set. ``STATUS.NO_PERIOD`` is
high from reset until the first period ends.

Estimate
--------

A period whose latched ``RUN`` is 1 gets an estimate. The estimate reads the
period's sums while the next period accumulates into the other set. It starts
when the period's last sums are written and all four partitions have reported
``acc_msb``.

Normalization
~~~~~~~~~~~~~

``m`` is the position of the highest set bit of the OR of all 2,048 sums of
the period, or 0 if every sum is 0. In the final revision masked bins are left
out of the OR. The shift is ``sh = max(0, m - 15)`` and the normalized average
of bin ``k`` is ``avg[k] = acc[k] >> sh``, an unsigned value below 2^16. In
the final revision ``avg[k]`` is 0 for every masked bin.

Discriminator
~~~~~~~~~~~~~

The weight table holds 2,048 signed 16-bit weights ``W[0]`` to ``W[2047]``.
For a candidate ``c`` (a signed bin offset, -1024 to 1024)

``D(c) = sum over k = 0..2047 of avg[k] * W[(k - c) mod 2048]``

computed exactly as a signed integer. Each partition forms the sum over its
own 512 bins as a 41-bit signed partial sum, and the top adds the four.

Search
~~~~~~

The search interval is ``[lo, hi)`` over signed offsets, first ``[-1024,
1024)``. Passes 0 to 10 each evaluate ``D(c)`` at ``c = (lo + hi) / 2``. If
``D(c) >= 0`` the interval becomes ``[c, hi)``, else ``[lo, c)``. After pass
10 the interval is ``[b, b+1)``. Pass 11 evaluates whichever of ``b`` and
``b+1`` pass 10 did not. A candidate of 1024 addresses the weights as
-1024 does.

Fraction
~~~~~~~~

With ``d0 = D(b)`` and ``d1 = D(b+1)`` and ``den = d0 - d1``:

* If ``den`` is 0, the estimate ends with no update. ``freq_valid`` stays
  low, ``freq_word`` keeps its value, ``STATUS.FLAT`` is set and
  ``FLAT_COUNT`` adds one.
* Otherwise ``q = min(floor(|d0| * 2^13 / |den|), 12288)``. The fraction is
  ``f = q`` if ``d0`` and ``den`` have the same sign (or ``d0`` is 0), else
  ``f = -q``. ``f`` is then clipped to ``[-4096, 12288]``, which is
  ``[-0.5, 1.5]`` in units of 2^-13 bins.

The offset is ``off = (b * 2^13 + f) mod 2^24``, a signed bin count with 11
integer bits and 13 fraction bits.

Loop filter
~~~~~~~~~~~

The loop filter holds ``y`` (the frequency word) and ``i`` (its integrator),
both 24 bits, both 0 after reset or a restart. Each estimate with a nonzero
``den`` updates them in this order, all sums modulo 2^24 and every shift
arithmetic on the signed 24-bit value:

#. ``e = off - y``, taken as a signed 24-bit value.
#. If ``LOOP.KI_EN`` is 1, ``i = i + (e >>> LOOP.KI_SHIFT)``.
#. ``y = y + (e >>> LOOP.KP_SHIFT) + i``.

``freq_word`` is ``y``. ``freq_valid`` is high for one cycle when ``y`` has
its new value, and ``LAST_OFFSET`` then holds ``off``. With the reset value
of ``LOOP`` (both shifts 0, integrator off) ``freq_word`` equals ``off``.

Timing of an estimate
~~~~~~~~~~~~~~~~~~~~~

With four lanes a pass takes at most 160 cycles, from its first ``pass_valid``
to the decision, and the whole estimate at most 2,000 cycles from the
period's last beat at the top's port to ``freq_valid``. With two lanes the
bounds are 320 and 4,000.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``cfg_data``
     - Field
     - Meaning
   * - 63:60
     - ``op``
     - 1 write, 2 read, 3 restart; other codes are invalid
   * - 59:56
     - ``target``
     - 0 the top's registers, 1 to 4 partition 0 to 3; other codes are invalid
   * - 55:48
     - ``addr``
     - Register address
   * - 47:32
     - ``tag``
     - Returned in the reply to a read
   * - 31:0
     - ``data``
     - Write data

A write stores ``data`` in the register. A read sends one status packet with
the register's value. A restart (``target``, ``addr`` and ``data`` ignored)
restarts the estimator: the open period is dropped without an error, an
estimate in progress ends without an update, and the loop filter's ``y``
and ``i`` return to 0. ``freq_word`` becomes 0 without a ``freq_valid``
pulse. Registers, the weight table and the mask keep their contents. Beats
are then ignored until the next ``tap_sof``, and no partial sum issued before
the restart is used.

A write or read with an invalid ``target``, or a packet with an invalid
``op``, is dropped and sets
``STATUS.BAD_PACKET``. A write to a read-only or unmapped address is
dropped without an error. A read of an unmapped address returns 0.

Packets are carried out in the order in which they were accepted. The queue
holds two packets, and ``cfg_ready`` is low while it is full.

Status packets
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``sts_data``
     - Field
   * - 63:60
     - 2 (read reply)
   * - 59:56
     - ``target`` of the read
   * - 55:48
     - ``addr`` of the read
   * - 47:32
     - ``tag`` of the read
   * - 31:0
     - Register value

Held writes
-----------

A write to ``AVG``, ``WT_ADDR`` or ``WT_DATA``, or any write to a partition,
is held while an estimate is due or running. It waits at the head of the
packet queue, and every later packet waits behind it. ``cfg_ready`` goes low
in the cycle after the held write reaches the head, so one more packet can be
accepted behind it.

The hold starts one cycle after the first beat of the last spectrum of a
period whose latched ``RUN`` is 1. It ends when that period's estimate ends
(with or without an update), when the period is abandoned, or when a restart
packet is carried out. No hold happens in a period whose latched ``RUN`` is
0. A packet that would change ``CTRL`` or restart the block therefore waits
at most for the rest of the last spectrum (whose beats come less than 256
idle cycles apart, or it is abandoned) and then one estimate.

Hold or not, no write reaches the weight table while a pass reads it. A
packet accepted at the edge that takes the first beat of the last spectrum,
or at the next edge, is carried out before the estimate starts, and the
estimate waits for it. Because a read waits for room at the status output,
holding ``sts_ready`` low can delay the start. An estimate that has not
started 192 cycles after its period's last beat is accepted is dropped. It
ends without an update, and its hold ends. An estimate that starts therefore
ends, with its update or its flat end, before the next period can end, so no
period ends while an estimate is running and no period writes a set that an
estimate reads. A period end also drops any estimate of an earlier period
that is still pending, whatever ``RUN`` the ending period latched, and the
ending period's own estimate (if its ``RUN`` is 1) replaces it.

Partition reads and back-pressure
---------------------------------

A read of a partition register is sent to the partition only when the status
output has room for its reply. At most one partition read is outstanding.
With ``sts_ready`` held low, the block accepts packets until its queue is
full (two packets) and then holds ``cfg_ready`` low. No reply is lost or
reordered.

Top registers
-------------

Registers are 32 bits. Fields not listed read as 0 and ignore writes. The
top decodes all 8 bits of ``addr``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x464F_RR00``
     - 31:16 ``0x464F``, 15:8 revision (0 base, 1 final), 7:0 0
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - 0 ``RUN``
   * - 0x02
     - ``AVG``
     - RW
     - 4 (5 with two lanes)
     - 3:0 ``K``, as written; the clamped value is used
   * - 0x03
     - ``LOOP``
     - RW
     - 0
     - 3:0 ``KP_SHIFT``, 11:8 ``KI_SHIFT``, 16 ``KI_EN``
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0x1
     - 0 ``NO_PERIOD`` (RO), 1 ``TAP_ERROR``, 2 ``FLAT``, 3 ``BAD_PACKET``, 8 ``BUSY`` (RO: an estimate is running), 9 ``HOLD`` (RO: writes are held)
   * - 0x05
     - ``TAP_ERRORS``
     - RO, write clears
     - 0
     - 15:0, saturates at 0xFFFF
   * - 0x06
     - ``FLAT_COUNT``
     - RO, write clears
     - 0
     - 15:0, saturates at 0xFFFF
   * - 0x07
     - ``ESTIMATES``
     - RO, write clears
     - 0
     - 15:0 estimates with an update, wraps
   * - 0x08
     - ``LAST_OFFSET``
     - RO
     - 0
     - 23:0 ``off`` of the last update
   * - 0x09
     - ``FREQ``
     - RO
     - 0
     - 23:0 ``freq_word``
   * - 0x0A
     - ``WT_ADDR``
     - RW
     - 0
     - 6:0 word pointer, 10:8 sub-word pointer (RO, cleared by a write)
   * - 0x0B
     - ``WT_DATA``
     - WO, reads as 0
     - none
     - 15:0 weight ``16w + 2s``, 31:16 weight ``16w + 2s + 1``
   * - 0x0C
     - ``PASS_CYCLES``
     - RO
     - 0
     - 15:0 length of the last pass
   * - 0x0D
     - ``EST_CYCLES``
     - RO
     - 0
     - 15:0 length of the last estimate

``STATUS`` bits 1 to 3 are sticky, and a write of 1 clears them. When an
event and a clearing write of the same bit or counter meet in one cycle, the
event wins: the bit stays set, and a counter is left at 1.

``PASS_CYCLES`` counts the cycles from the one in which the top sends a pass's
first ``pass_valid`` to the one in which it has decided the pass. ``EST_CYCLES``
counts the cycles from the acceptance of the period's last beat at ``tap_valid``
to the cycle in which ``freq_valid`` is high, or in which a flat estimate ends.
A beat accepted at edge ``t0`` and ``freq_valid`` seen at edge ``t1`` give
``t1 - t0``. Both hold their value until the next pass or estimate ends. A
pass or estimate that a restart ends, and an estimate that is dropped, leave
both unchanged. When a restart meets the end of an estimate, that estimate's
results (``ESTIMATES``, ``LAST_OFFSET`` and ``EST_CYCLES``, or
``STATUS.FLAT``, ``FLAT_COUNT`` and ``EST_CYCLES``) are updated all together
or not at all.

The weight table is written through ``WT_ADDR`` and ``WT_DATA``. ``w`` is the
word pointer and ``s`` the sub-word pointer. Each ``WT_DATA`` write fills two
weights of a 256-bit staging word and adds one to ``s``. The eighth write
(``s`` = 7) commits the whole staging word as word ``w``, which holds weights
``16w`` to ``16w+15`` (weight ``16w+j`` in bits ``16j +: 16``), then sets ``s``
to 0 and adds one to ``w`` modulo 128. Writing ``WT_ADDR`` sets ``w`` and
clears ``s``. The table cannot be read back. It is not reset, so you must load
all 128 words before you set ``RUN``, and after any scan shift.

Partition registers
-------------------

A packet with ``target`` 1 to 4 reaches partition ``target - 1`` at address
``addr[4:0]``. Bits 7:5 of ``addr`` are ignored.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 31:16 ``0x464F``, 15:8 revision (0 base, 1 final), 7:0 ``LANES``
   * - 0x01
     - ``PSUM_LO``
     - RO
     - Bits 31:0 of the partition's last partial sum
   * - 0x02
     - ``PSUM_HI``
     - RO
     - Bits 40:32 of the last partial sum in 8:0, its sign in 31:9
   * - 0x10 to 0x1F
     - ``MASK0`` to ``MASK15``
     - RW, final revision only
     - Bit ``n`` of ``MASKi`` masks the partition's local bin ``32i + n``

The partition's local bin ``l`` (0 to 511) of partition ``p`` is FFT bin
``16 * (l >> 2) + 4p + (l & 3)``. A set mask bit removes that bin from the
normalization and forces its average to 0 at the weighted sum. The mask is
0 after reset. In the base revision ``MASKi`` reads as 0 and ignores writes.

The last partial sum is the ``psum_data`` of the partition's most recent
``psum_valid``, 0 after reset. Reading it after an estimate gives each
partition's share of ``D`` at the pass 11 candidate, which helps to find a
partition that adds nothing. During an estimate the register follows each
pass as it ends, so a read then returns one of that estimate's passes. A pass
that a partition has already started when a restart is carried out still
ends in the partition and updates the register.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. It is registered twice in
the top and once more in each partition before it resets any register, and
every clock gate is held open while its reset is asserted.

The minimum reset is 4 cycles: ``rst_n`` low at 4 consecutive rising edges.
That covers the two stages of the top, the partition's stage, and one edge
at which every register, gated or not, sees its reset. A longer reset has the
same effect.

Tap beats are ignored during reset. The first beat taken is the one sampled
at the third rising edge at which ``rst_n`` is high again, and ``cfg_ready``
first rises after that edge, so the first packet can be accepted at the
fourth. ``cfg_ready`` goes low after the first rising edge at which ``rst_n``
is low, so a packet can be accepted at that edge but at no later edge of the
reset. That packet has no effect, and the reply of a read is sent at the
third edge or not at all. ``sts_valid`` and ``freq_valid`` are low from the
third edge of the reset until its end. After reset every register has its
reset value, no period is open, ``freq_word`` is 0 and ``STATUS`` is 0x1.
The sums and the weight table are not reset. The sample bus is not reset:
``smp_out`` keeps following ``smp_in`` two cycles later through any reset.

Scan
----

Every register is a scan flop, on one of 40 chains. A shift needs
``scan_en`` high and ``rst_n`` high, with the clock at the shift rate.
``scan_en`` also opens every clock gate. The chains keep their order and do
not invert, so a bit entered at ``scan_in`` leaves ``scan_out`` after as many
cycles as its chain has flops. The layout sets the chain lengths, which are
given with each release's netlist. After a shift you must reset the block and
load the weight table again.

Partition ports
---------------

Every partition port except ``smp_in``, ``smp_out`` and the scan ports is
registered inside the partition next to its pin, and the top drives and
captures them from registers. All one-cycle signals are pulses that the
receiver takes on the edge that sees them high. ``acc_msb`` and
``psum_data`` hold their last value between pulses, and every partition
output except ``smp_out`` is 0 after reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, and the top's twice-registered reset
   * - ``tap_valid``
     - in
     - 1
     - A beat for this partition
   * - ``tap_addr``
     - in
     - 7
     - Beat index ``a``
   * - ``tap_first``
     - in
     - 1
     - The beat belongs to the period's first spectrum: write the power, do not add
   * - ``tap_last``
     - in
     - 1
     - The beat belongs to the period's last spectrum: OR the written sums into the period's OR
   * - ``tap_set``
     - in
     - 1
     - The set that accumulates
   * - ``tap_data``
     - in
     - 160
     - Bins ``4p`` to ``4p+3`` of the beat, bin ``4p+j`` in ``[40j +: 40]``
   * - ``acc_msb_valid``
     - out
     - 1
     - Pulse after the sums of beat 127 of a ``tap_last`` spectrum are written
   * - ``acc_msb``
     - out
     - 5
     - Highest set bit of the OR of the last spectrum's sums (unmasked only in the final revision), 0 if none
   * - ``pass_valid``
     - in
     - 1
     - A pass beat
   * - ``pass_addr``
     - in
     - 7
     - Beat index ``a`` to read
   * - ``pass_set``
     - in
     - 1
     - The set to read
   * - ``pass_first``, ``pass_last``
     - in
     - 1, 1
     - First and last cycle of the pass
   * - ``pass_shift``
     - in
     - 5
     - ``sh``, constant through the pass
   * - ``pass_weight``
     - in
     - 64
     - Weights of bins ``16a+4p+j`` in ``[16j +: 16]``, ``PASS_WEIGHT_LAG`` cycles after the beat's ``pass_valid``
   * - ``psum_valid``
     - out
     - 1
     - Pulse with the pass's partial sum
   * - ``psum_data``
     - out
     - 41
     - Signed partial sum over the partition's 512 bins
   * - ``cfg_valid``
     - in
     - 1
     - A register access for this partition
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 5, 32
     - Access kind, address and write data
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - Read reply, one pulse for each read, at most 4 cycles after ``cfg_valid``
   * - ``smp_in``, ``smp_out``
     - in, out
     - 256, 256
     - Sample bus quarter, two register stages, no reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan

The sums of a set are 4 macros: bank 0 holds lanes 0 and 1, bank 1 lanes 2
and 3, each word holding two 32-bit sums (the higher lane in bits 63:32) at
address ``a``. A tap beat reads the sums at ``tap_addr`` and writes them back
a few cycles later. A pass reads the other set, so the two never meet on a
macro port.

With four lanes the top sends 128 pass beats, ``a`` = 0 to 127 on
consecutive cycles, with ``pass_first`` on the first and ``pass_last`` on the
last. With two lanes it sends each address for two cycles with the same
weights, and a phase register in the partition, cleared by ``pass_first``,
selects bank 0 in the first cycle and bank 1 in the second. ``PASS_WEIGHT_LAG``
is a constant of the shared package. The four partitions see the same pass
bundle in the same cycle, and their ``psum_valid`` pulses come in the same
cycle.
