Interface and registers
=======================

This chapter gives what is seen at the ports and registers of both levels,
fully enough to verify the design from it. The arithmetic behind the lane
registers is in the chapter Equalizer arithmetic.

Lane tile ports
---------------

.. list-table:: ``rxeq_lane``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_lane``
     - in
     - 1
     -
     - lane clock from the lane's CDR, 1.074 GHz
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane reset, active low
   * - ``phy_data``
     - in
     - 144
     - lane
     - 24 data samples, six bits each, symbol 0 in bits 5:0
   * - ``phy_mon``
     - in
     - 144
     - lane
     - 24 monitor samples, same order
   * - ``phy_phase``
     - out
     - 7
     - lane
     - data interpolator code
   * - ``phy_mon_phase``
     - out
     - 7
     - lane
     - monitor interpolator code
   * - ``dec_data``
     - out
     - 24
     - lane
     - decisions, symbol ``i`` in bit ``i``, 1 for +1
   * - ``dec_valid``
     - out
     - 1
     - lane
     - ``dec_data`` holds a word
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 537 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_req_valid``
     - in
     - 1
     - core
     - register request
   * - ``link_req_ready``
     - out
     - 1
     - core
     - the link takes a request
   * - ``link_req_write``
     - in
     - 1
     - core
     - 1 for a write
   * - ``link_req_addr``
     - in
     - 8
     - core
     - register address
   * - ``link_req_wdata``
     - in
     - 32
     - core
     - write data
   * - ``link_rsp_valid``
     - out
     - 1
     - core
     - one-cycle response pulse
   * - ``link_rsp_error``
     - out
     - 1
     - core
     - the access failed
   * - ``link_rsp_rdata``
     - out
     - 32
     - core
     - read data, 0 for writes and failed reads
   * - ``link_lane_reset``
     - out
     - 1
     - core
     - the lane is in reset or was reset within the last few core cycles
   * - ``eye_valid``
     - out
     - 1
     - core
     - an eye result is offered
   * - ``eye_ready``
     - in
     - 1
     - core
     - the top takes it
   * - ``eye_phase``
     - out
     - 6
     - core
     - phase index of the result
   * - ``eye_offset``
     - out
     - 6
     - core
     - offset index of the result
   * - ``eye_count``
     - out
     - 32
     - core
     - mismatches counted over the dwell
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 5
     -
     - chains 3:0 on the lane clock, chain 4 on the core clock
   * - ``scan_out``
     - out
     - 5
     -
     - chain outputs, tied low in the RTL and connected by the scan stitch

Every valid/ready pair transfers on a clock edge at which both are high.
Once raised, a valid and its data stay unchanged until the transfer, unless a
rule below allows a withdrawal.

Lane registers
--------------

Addresses are on ``link_req_addr``. Registers live in the lane clock domain
and are reset by the lane reset alone. Unused bits read as 0. Signed fields
read sign-extended to 32 bits.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 31:16 constant 0x4446, 3:0 ``TAPS``
     - 0x4446000T
   * - 0x01
     - ``CONTROL``
     - RW
     - 0 ``cdr_run``, 1 ``lms_run``, 2 ``eye_run``
     - 0x3
   * - 0x02
     - ``CDR_GAIN``
     - RW
     - 2:0 ``kp``, 6:4 ``ki``
     - 0x36
   * - 0x03
     - ``LMS_STEP``
     - RW
     - 3:0 ``tap_step``, 7:4 ``level_step``
     - 0x66
   * - 0x04
     - ``TAP1``
     - RW
     - 5:0 ``h1``, signed
     - 0
   * - 0x05
     - ``TAP2``
     - RW
     - 5:0 ``h2``, signed
     - 0
   * - 0x06
     - ``TAP3``
     - RW
     - 5:0 ``h3``, signed (present only with ``TAPS`` = 3)
     - 0
   * - 0x07
     - ``LEVEL``
     - RW
     - 5:0 ``L``, signed
     - 16
   * - 0x08
     - ``EYE_CONFIG``
     - RW
     - 4:0 ``dwell`` (values above 20 act as 20), 15:8 ``settle``
     - 0x1006
   * - 0x09
     - ``PHASE``
     - RW
     - 6:0 ``code``
     - 0
   * - 0x0A
     - ``FREQ``
     - RO
     - 19:0 ``freq``, signed
     - 0
   * - 0x0B
     - ``EYE_POINT``
     - RO
     - 5:0 offset, 13:8 phase, 16 sweep running; phase and offset of the
       last point once the sweep has stopped
     - 0

A read of a tap, the level, ``PHASE`` or ``FREQ`` returns the live value, which
adaptation and the loop keep changing. A write of a tap or the level sets its
accumulator even while adaptation runs. A write of ``PHASE`` sets the code and
clears the residue, whether or not the loop runs.

An access to an address that is not in the table, or a write to a read-only
register, is answered with ``link_rsp_error`` set and has no effect.

Register link
-------------

The link carries one register access at a time from the core clock to the
lane clock and back. Its rules hold at any ratio of the two clock
frequencies, with either clock stopped for any time and started again, and
with the two raw resets asserted and released in any order and at any
spacing.

1. A request transfers when ``link_req_valid`` and ``link_req_ready`` are both
   high on a ``clk_core`` edge.
2. An accepted request gets at most one ``link_rsp_valid`` pulse, one core
   cycle long, and its ``link_rsp_rdata`` and ``link_rsp_error`` come from that
   request's own access. A response has no ready and must be taken when it
   appears.
3. With both clocks running and no reset, every accepted request is answered
   within 7 core cycles at the nominal frequencies, and within 20 core cycles
   while neither clock's period is more than three times the other's. A
   synchronizer that resolves late can cost a cycle each way, and the bounds
   are 6 and 16 core cycles when none does. A response can come later only
   while a clock is stopped or slower than that.
4. An accepted request is carried out in the lane at most once.
5. ``link_req_ready`` is high only while the core side is out of reset,
   ``link_lane_reset`` is low, the link is out of the link reset that
   follows every reset (below) and no earlier request is outstanding or
   returning. It can still be high in the first core edges of a lane reset,
   before ``link_lane_reset`` rises, and once that has risen it does not rise
   again until the lane's internal reset has ended and both sides have been
   through their link reset.
6. A request still outstanding when ``link_lane_reset`` rises gets no
   response, and was carried out whole before the lane's reset or not at
   all. No response appears while ``link_lane_reset`` is high. A request
   accepted while the lane domain's internal reset is asserted (the core can
   see the raw reset late when the core clock is slow or stopped) is neither
   carried out nor answered.
7. If the core side is reset while a request is outstanding, the request is
   either carried out whole in the lane or not at all, and no response is
   given. Held request data is never reloaded by a reset.
8. ``link_lane_reset`` is the raw lane reset seen through a synchronizer on
   the core clock. It rises within four core edges of the raw reset and
   stays high until about four core edges after the raw reset is released.
   At power-up both raw resets must be held low until each clock has had at
   least three edges.
9. The requester may withdraw ``link_req_valid`` before the transfer only
   after a timeout of its own or while ``link_lane_reset`` is high.

After a reset of either side, both sides of the link go through a link
reset together before ``link_req_ready`` can rise again (see Resets and the
link in the specification). A request, acknowledge or response from before
a reset is therefore never taken for a new one.

A lane whose clock has stopped holds ``link_req_ready`` low or answers late.
The late response belongs to the request that the link accepted. The parser
gives up on it after its timeout and ignores it when it comes (section
Management packets).

With the clocks running and no reset, ``link_req_ready`` rises again within
48 core cycles of both clocks' fifth edge after the last reset at the nominal
frequencies, and within 128 core cycles while neither clock's period is
more than three times the other's.

Release 1.1 (commit 2459a03) keeps these rules. Release 1.0 (commit
8fe3373) keeps them only with the nominal clock frequencies. With the core
clock as fast as the lane clock and the two resets released a few edges
apart, it can answer a request with the acknowledge and data of the request
before it, and it can raise ``link_rsp_valid`` while ``link_lane_reset`` is
high (finding 29 of the design review).

Eye result stream
-----------------

The tile offers each eye result on ``eye_valid`` with ``eye_phase``,
``eye_offset`` and ``eye_count``. A result, once offered, stays offered until
it is taken, across a lane reset too. A reset of the core side withdraws the
offer, and that result is lost, and so is the next one if the lane had
already finished it. No result is ever offered twice. While
``eye_ready`` is low the monitor waits at its finished point, so the top's
back-pressure slows the sweep and loses nothing.

With no lane reset after power-up, all of these rules hold, across resets
of the core side too, with the loss above. Around a lane reset the
stream can lose a result, offer one twice or take one while it is
reloaded, in release 1.0 and in release 1.1 alike (finding 30 of the design
review, tasks ``eye``, ``eye_open`` and ``data`` of ``make link-review``).
A controller that needs every result must sweep again after a lane reset.

Resets
------

Each clock domain has one reset synchronizer that asserts at once and
releases on the domain's clock, followed by two plain flip-flops. The output
of the last flip-flop is the domain's internal reset. It drives every
synchronous reset, gates every ready and valid output, and opens the clock
gates of register groups that have a reset. Registers that hold transfer
data have no reset, and their clock gates open only on their own load
enable, which is blocked during reset.

A port therefore keeps working for at most three edges of its clock after
the raw reset is asserted, and stops in the same cycle in which the logic
behind it enters reset. A transfer accepted in those edges is in flight and
is dropped by the reset. No port accepts a transfer while its domain's
internal reset is asserted.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - reset
     - effect
   * - lane (``rst_lane_n``)
     - taps, level, loop, code, monitor and all lane registers return to
       their reset values, ``dec_valid`` falls, ``link_lane_reset`` rises, a
       request in the lane is dropped, an offered eye result stays offered
   * - core (``rst_core_n``)
     - the core side of the link, the parser, the histogram engine and the
       top registers are cleared; the lane keeps running with its registers
       as they were; SRAM contents are kept; a request in flight is carried
       out whole or not at all and gets no response

Top ports
---------

.. list-table:: ``rxeq_top``
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_laneN``, ``rst_laneN_n`` (N = 0 to 7)
     - in
     -
     - clock and reset of lane N
   * - ``phyN_data[143:0]``, ``phyN_mon[143:0]``
     - in
     - lane N
     - samples of lane N
   * - ``phyN_phase[6:0]``, ``phyN_mon_phase[6:0]``
     - out
     - lane N
     - interpolator codes of lane N
   * - ``decN_data[23:0]``, ``decN_valid``
     - out
     - lane N
     - decisions of lane N
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock and reset
   * - ``mgmt_in_valid``, ``mgmt_in_ready``, ``mgmt_in_data[31:0]``, ``mgmt_in_last``
     - in, out, in, in
     - core
     - management input stream
   * - ``mgmt_out_valid``, ``mgmt_out_ready``, ``mgmt_out_data[31:0]``, ``mgmt_out_last``
     - out, in, out, out
     - core
     - management output stream
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, in, out
     -
     - scan: chains 4N to 4N+3 are lane N's, chains 32 to 35 the core chains

Management packets
------------------

A packet is a header word, followed by data words for a write. The word with
``mgmt_in_last`` ends the packet.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - values
   * - 31:28
     - opcode
     - 0 no-op, 1 write, 2 read
   * - 27:24
     - target
     - 0 to 7 lane, 8 all lanes (write or no-op), 15 top registers
   * - 23:16
     - count
     - registers to access, 1 to 255, ignored for a no-op
   * - 15:0
     - address
     - first register, incremented modulo 2^16 for each word

A no-op and a read are the header alone, with ``mgmt_in_last``. A write
carries exactly ``count`` data words, the last with ``mgmt_in_last``. A lane
address is the low eight bits of the address.

Every packet gets one response, in the order of the requests. It starts with
a copy of the header, carries ``count`` data words for a read, and ends with
a status word that has ``mgmt_out_last``.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - 0
     - access error: at least one access failed
   * - 1
     - format error: the packet was malformed and was not carried out past
       the fault
   * - 15:8
     - number of failed accesses, saturating at 255
   * - others
     - 0

An access fails when its register answers with an error, when its lane is in
reset (``link_lane_reset`` high) at the time of the access or before it
completes, or when it gets no response within 64 core cycles of the
presentation of the request, counting any wait for ``link_req_ready``. A
failed read returns 0 in its data word. A timeout also sets the lane's bit in
``LANE_TIMEOUT``. A response that arrives after its request has timed out is
ignored, and the link keeps that lane's ``link_req_ready`` low until then, so
a later request gets its own response.

A format error is answered without data words and the input is discarded
through the next ``mgmt_in_last``. The faults are: an unknown opcode or
target, a read or write with count 0, a broadcast read, a no-op or read
without ``mgmt_in_last`` on its header, and a write whose ``mgmt_in_last``
comes before or after its ``count``-th data word. Data words of a write are
carried out as they arrive, so the words before the fault have been written
and the word at which it shows has not.

A broadcast write presents each data word to all eight lanes at once and
waits until every lane has answered or failed before the next word. A lane in
reset fails at once and counts as one failed access.

After a core reset the parser discards input up to and including the first
word with ``mgmt_in_last``. A controller should therefore open with a no-op
packet, which gets no response. The controller sends the no-op no sooner
than the fifth ``clk_core`` edge after ``rst_core_n`` is released, because a
reset pulse shorter than a core cycle acts only after its release: the
parser's internal reset can rise as late as the second edge after it, and
a no-op taken before then is a transfer in flight that the reset drops
(section Resets).

``mgmt_in_ready`` is low while the parser waits for an access to complete and
while the output stream holds a word that has not been taken. A stalled
``mgmt_out_ready`` therefore stops the input stream too, and loses nothing.

Top registers
-------------

Target 15. Unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x0000
     - ``TOP_ID``
     - RO
     - 31:16 constant 0x4446, 7:0 number of lanes (8)
     - 0x44460008
   * - 0x0001
     - ``HIST_CONTROL``
     - RW
     - 2:0 selected lane, 4 accumulate
     - 0
   * - 0x0002
     - ``HIST_COMMAND``
     - WO, reads 0
     - 0 start a clear, 1 start BIST; with both bits set, BIST alone runs
     -
   * - 0x0003
     - ``HIST_STATUS``
     - RO
     - 0 clear running, 1 BIST running, 2 BIST done, 7:4 BIST failed, one bit
       for each SRAM; BIST done and BIST failed hold until the next BIST
       starts
     - 0
   * - 0x0004 to 0x0007
     - ``BIST_FAIL0`` to ``BIST_FAIL3``
     - RO
     - 7:0 first failing word of the SRAM, 8 valid
     - 0
   * - 0x0008
     - ``LANE_TIMEOUT``
     - RW1C
     - 7:0 sticky timeout, one bit for each lane
     - 0
   * - 0x0009
     - ``LANE_RESET``
     - RO
     - 7:0 ``link_lane_reset`` of each lane
     -
   * - 0x1000 to 0x1FFF
     - ``HIST``
     - RO
     - count at index ``phase * 64 + offset``
     - kept over a reset

Any other top address, and a write to a read-only register, fails.

Histogram
---------

The histogram holds 4,096 counts of 32 bits in four SRAMs of 256 words by 128
bits. Count ``c = phase * 64 + offset`` lies in SRAM ``c[11:10]``, word
``c[9:2]``, bits ``32*c[1:0] + 31`` to ``32*c[1:0]``.

While ``HIST_CONTROL`` accumulate is 1, each eye result of the selected lane
is added, saturating at 2^32 - 1, to the count at its phase and offset.
``eye_ready`` of every other lane is held high, and their results are
discarded. So are the selected lane's results while accumulate is 0 or a
clear or BIST runs. The controller must stop the sweep of a lane (``eye_run``
to 0) and let its last result drain before it changes the selected lane or
starts a clear. Otherwise an old result can be added to the new histogram.

The engine carries out one operation at a time, in the order of arrival: an
update (read, add and write of one word), a management read, a clear of all
words, or BIST. An update and a read that arrive in the same cycle are taken
update first.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - case
     - outcome
   * - management read of a count while an update of it is pending
     - the read returns the count with every update accepted before the read
   * - two updates of one SRAM word back to back
     - the second reads the word after the first has written it, so both
       are counted
   * - clear or BIST command while an update runs
     - the update finishes, then the clear or BIST starts
   * - management read during a clear or BIST
     - waits until it ends and returns 0
   * - clear or BIST command while a clear or BIST runs
     - ignored, and the write does not fail
   * - eye result of the selected lane during a clear or BIST
     - taken and discarded
   * - register write to a lane in reset
     - fails at once and is not carried out

The SRAMs hold any value after power-up, and no reset clears them, so a
clear or BIST must end before the first accumulation. Clear writes 0 to every
word of the four SRAMs in 256 cycles. BIST runs March
C- on all four SRAMs at once with all-zero and all-one words, records for
each SRAM whether it failed and the first failing word, sets BIST done, and
leaves every word at 0.
