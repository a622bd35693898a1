Lecce-PRU interface
===================

Lecce-PRU takes one calorimeter cell record per ``clk_sample`` cycle from the
trigger buffer, picks the gain of each record, queues the records and runs a
two-pass optimal filter on them. It returns one 64-bit result word per record
on the result link. Coefficients, shapes and settings are loaded over a
request/acknowledge register port. This document gives what is seen at the
ports and in the registers, which is enough to build a reference model and a
testbench. The sizing parameter ``LANES`` is 3, the value chosen at the first
synthesis (see the plan, section Size).

Ports
-----

============================ ===== ===== ============ ==========================================
Port                         Dir   Width Clock        Function
============================ ===== ===== ============ ==========================================
``clk_sample``               in    1                  trigger-link clock, 40 MHz
``rst_sample_n``             in    1     async        sample-domain reset, active low
``tb_valid``                 in    1     clk_sample   record offered
``tb_data``                  in    106   clk_sample   record
``tb_ready``                 out   1     clk_sample   record accepted when high with ``tb_valid``
``clk_core``                 in    1                  core clock, 75 MHz
``rst_core_n``               in    1     async        core-domain reset, active low
``res_valid``                out   1     clk_core     result word offered
``res_data``                 out   64    clk_core     result word
``res_ready``                in    1     clk_core     result word taken when high with ``res_valid``
``clk_reg``                  in    1                  register-port clock, 10 MHz
``rst_reg_n``                in    1     async        register-domain reset, active low
``rp_req``                   in    1     clk_reg      access request
``rp_write``                 in    1     clk_reg      1 for a write, 0 for a read
``rp_addr``                  in    14    clk_reg      word address
``rp_wdata``                 in    32    clk_reg      write data
``rp_ack``                   out   1     clk_reg      access done
``rp_rdata``                 out   32    clk_reg      read data
``scan_en``                  in    1                  scan shift enable, 0 in functional use
``scan_mode``                in    1                  scan test mode, 0 in functional use
``scan_in``                  in    8                  scan chain inputs
``scan_out``                 out   8                  scan chain outputs
============================ ===== ===== ============ ==========================================

The three clocks are asynchronous to each other. Every input and output of a
link is sampled or launched on the rising edge of the link's clock. In
functional use ``scan_en`` and ``scan_mode`` are held at 0, and ``scan_out`` is
then 0.

Trigger link
------------

A record is transferred at a rising edge of ``clk_sample`` where ``tb_valid``
and ``tb_ready`` are both high. ``tb_ready`` is a registered output and does
not depend on ``tb_valid`` in the same cycle.

============== ======= =====================================================
Field          Bits    Content
============== ======= =====================================================
high gain      47:0    four 12-bit unsigned samples, sample i in bits 12i+11:12i
low gain       95:48   four 12-bit unsigned samples, sample i in bits 48+12i+11:48+12i
cell           100:96  cell number, 0 to 31
tag            105:101 event tag, returned in the result
============== ======= =====================================================

The trigger buffer sends an event as 32 records in cell order. The block does
not look for event boundaries, but a cell that returns to its lane within a
few records (see Accesses that meet) is only possible after a reset has cut an
event. Records are processed in the order in which they were accepted.

Processing
----------

Gain
~~~~

A record is clipped when any of its four high-gain samples is at or above the
clip threshold register. A clipped record is processed with its low-gain
samples and gain bit 1, any other with its high-gain samples and gain bit 0.

Pedestal
~~~~~~~~

The pedestal register of the record's cell and gain is subtracted from each
of the four chosen samples. The differences x0 to x3 are 13-bit signed
values from -4095 to 4095. No saturation is applied.

Lanes and coefficients
~~~~~~~~~~~~~~~~~~~~~~

Cell c is processed by lane ``c mod LANES``. With three lanes, lanes 0 and 1
own 11 cells and lane 2 owns 10. The coefficients sit in four banks, one per
tap, and every lane reads all four. A coefficient word holds a 16-bit signed
``a`` in bits 31:16 and a 16-bit signed ``b`` in bits 15:0. The word for cell
c, gain g, bin n and tap t is at index ``c*16 + g*8 + n`` of coefficient bank
t.

The two shape banks hold the expected pulse shape, split by tap pair, and
every lane reads both. The word at index ``c*16 + g*8 + n`` of shape bank j
(j = 0 or 1) holds, for cell c, gain g and bin n, the 16-bit signed shape
sample of tap 2j in bits 15:0 and of tap 2j+1 in bits 31:16. A shape sample is
in units of 2^-14.

First pass
~~~~~~~~~~

The first pass uses the cell's settled bin n1 (see Registers), as it stood
when dispatch sent the record to its lane. With a_t and
b_t from the coefficient word of bin n1, it forms the exact sums::

    SA1 = a0*x0 + a1*x1 + a2*x2 + a3*x3
    ST1 = b0*x0 + b1*x1 + b2*x2 + b3*x3
    A1  = floor(SA1 / 4096)

Bin select
~~~~~~~~~~

Let M be the minimum-amplitude register and w the bin-width register (the
bin width is 2^w time units). When ``A1 >= M``, the offset is::

    k  = clamp(floor(ST1 / (SA1 * 2^w) + 1/2), -7, 7)
    n2 = clamp(n1 + k, 0, 7)

and n2 becomes the cell's settled bin before the record's result word is
offered. When ``A1 < M``, n2 = n1 and the settled
bin is not changed. Because M is at least 1, SA1 is at least 4096 whenever k is
formed. An exact integer form of k, which the hardware uses, is::

    U = floor(2*ST1 / 2^w)
    k = #{ m in 1..7  : U >= (2m-1)*SA1 } - #{ m in -6..0 : U < (2m-1)*SA1 }

Second pass
~~~~~~~~~~~

The second pass repeats the sums with the coefficients of bin n2, giving SA2,
ST2 and ``A2 = floor(SA2 / 4096)``. The amplitude field is A2 limited to the
16-bit signed range, and the saturation flag is set when that limit acted.

Time
~~~~

The time is valid when ``A1 >= M`` and ``A2 >= M``. A valid time is::

    T = sign(ST2) * min(floor(16*|ST2| / SA2), 32767)

in units of 1/16 of a time unit. An invalid time is reported as 0 with the
valid flag clear. Note that the second amplitude is checked too, because a
change of bin can turn a good first amplitude into a zero or negative one.

Quality
~~~~~~~

With A the 16-bit amplitude field and g0 to g3 the shape samples of cell,
gain and bin n2::

    p_i = floor(A * g_i / 16384)
    Q   = min((x0-p0)^2 + (x1-p1)^2 + (x2-p2)^2 + (x3-p3)^2, 65535)

Result link
-----------

A word is transferred at a rising edge of ``clk_core`` where ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and
``res_data`` stays unchanged until the word is taken. ``res_ready`` may fall
at any time.

=============== ======= ===============================================
Field           Bits    Content
=============== ======= ===============================================
amplitude       15:0    signed amplitude
time            31:16   signed time, 1/16 time unit
quality         47:32   unsigned quality
bin             50:48   bin n2 of the second pass
time valid      51      1 when the time is valid
gain            52      1 for low gain
saturated       53      1 when the amplitude was limited
cell            58:54   cell number
tag             63:59   event tag of the record
=============== ======= ===============================================

Ordering
~~~~~~~~

The results of one lane leave in the order in which that lane's records were
accepted. The order between lanes is free, because the output formatter
serves the lanes round robin. A testbench therefore matches each word against
the oldest expected result of lane ``cell mod LANES``.

Throughput
~~~~~~~~~~

With records waiting in the queue and ``res_ready`` held high, the block
completes one 32-record event every 88 ``clk_core`` cycles (8 cycles for each
of the 11 cells of lanes 0 and 1). This caps the sustained trigger rate near
852 kHz, below the 1 MHz that four lanes would sustain. A lane runs its cells
in fixed four-cycle slots, so one or two waiting cells are finished without
waiting for a third. With ``res_ready`` high, the result word of a record that
finds the block idle is offered at most 66 ``clk_core`` cycles after the record
is accepted. The lanes' slots are one cycle apart, so a record that
reaches an idle lane can wait up to three cycles for the lane's next slot. The record queue holds 512 records (16 events).
When it is full, ``tb_ready`` stays low until space is freed.

Register port
-------------

The register port uses a four-phase handshake on ``clk_reg``:

#. The requester sets ``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. These stay unchanged while ``rp_req`` is high.
#. The block raises ``rp_ack`` once the access is done. After a read,
   ``rp_rdata`` holds the data from the cycle in which ``rp_ack`` rises.
#. The requester lowers ``rp_req``.
#. The block lowers ``rp_ack``. A new request may start when ``rp_ack`` is
   low.

``rp_rdata`` keeps the data of the last read until the next read is
acknowledged, and is 0 after the register reset. A write leaves it unchanged.
An access takes at most 8 ``clk_reg`` cycles from ``rp_req`` to ``rp_ack``.

Address map
~~~~~~~~~~~

=================== ================================================================
Address             Content
=================== ================================================================
0x0000 to 0x07FF    coefficient banks: tap in bits 10:9, bank index in bits 8:0
0x1000 to 0x13FF    shape banks: bank j in bit 9, shape index in bits 8:0
0x2000 to 0x203F    pedestals: cell in bits 5:1, gain in bit 0
0x2040 to 0x205F    settled bins: cell in bits 4:0
0x2060 to 0x2066    control and status registers (0x2063 reads 0 and ignores writes)
=================== ================================================================

Each coefficient bank and each shape bank holds 512 words in one macro, and
every index of a bank is stored. An address outside the ranges above is not
mapped (for example 0x0800 to 0x0FFF and 0x1400 to 0x1FFF). A read of an address that is not mapped returns 0, and a
write to it is acknowledged and has no effect.

Registers
~~~~~~~~~

============== =========== ====== ===== ============================================
Address        Name        Bits   Reset Content
============== =========== ====== ===== ============================================
0x2000 + 2c+g  pedestal    11:0   0     pedestal of cell c and gain g
0x2040 + c     settled     2:0    0     settled bin of cell c
0x2060         clip        11:0   4095  clip threshold on the high-gain samples
0x2061         bin width   3:0    4     w, the bin width is 2^w time units
0x2062         minimum     15:0   1     minimum amplitude M; a write with bits 15:0 at 0 stores 1
0x2064         records     31:0   0     records written to the record queue (read only)
0x2065         results     31:0   0     result words taken at the result link (read only)
0x2066         occupancy   9:0    0     records in the record queue (read only)
============== =========== ====== ===== ============================================

Unused bits read as 0. Writes to read-only registers have no effect. The
counters wrap at 2^32. Every register and both counters are cleared by the
core reset. The banks are SRAM and are not changed by any reset.

Accesses that meet
------------------

=============================================== ==============================================
Case                                            Outcome
=============================================== ==============================================
Bank write to a word that a lane reads in the   The write goes in at a later ``clk_core`` edge,
same cycle                                      so the lane reads the old word. A pass that
                                                runs while its coefficients are loaded can use
                                                old and new words, in an order that is free,
                                                and so can a quality figure whose shape words
                                                are loaded while its record is processed.
Settled-bin write by the register port and by   The register-port write wins.
a lane in the same ``clk_core`` cycle
Settled-bin write by the register port between  The record may use the old or the written value
dispatch of a cell's record and the lane's      as n1. The lane's later update replaces the
update for that record                          written value, and which of the two a read
                                                returns depends on timing and is free. When
                                                A1 < M the lane makes no update, so the written
                                                value stays.
Register-port read of a settled bin or a        The read returns the old or the new value, which
counter in the cycle that a lane or the counter is free.
updates it
Register write while records are processed      The new value applies to the records read from
(pedestal, bin width, minimum)                  the queue after the write. The boundary is free
                                                to within the records in flight (at most 36
                                                records), and each lane has its own boundary.
                                                A record in flight can use the old minimum at
                                                bin select and the new one in the time check.
Clip threshold write while records arrive       The new value applies to the records accepted
                                                on the link after the write. The boundary is
                                                free to within the link register, the record
                                                FIFO and the gain pick (at most 10 records).
Record queue read right after a write           A record is read no earlier than the cycle after
                                                both halves of its word were written, so it is
                                                never torn.
A cell that returns to its lane before the      The later record may use the settled bin from
lane has updated the bin of its earlier record  before or after that update; either is allowed.
(only when records do not come as whole events  The settled bin is looked up when dispatch sends
in cell order, for example after a reset cut    the record, which can be several records ahead of
an event)                                       its first pass.
=============================================== ==============================================

Resets
------

Each reset is asserted asynchronously and released on the second rising edge
of its own clock after the pin rises. A reset also clears both sides of each
crossing that it touches. Into a domain that is not itself in reset, the
assertion is passed through a two-stage synchroniser, so no running register
is cleared at an arbitrary point of its clock cycle.

=================== ================= =============================================================
Reset               Minimum length    Effect
=================== ================= =============================================================
``rst_sample_n``    8 ``clk_sample``  ``tb_ready`` falls at once. Records in the link register and
                    cycles (200 ns)   the record FIFO (at most 9) are lost. Records already in the
                                      record queue are processed and their results are sent.
``rst_core_n``      8 ``clk_reg``     Every core register, the record queue and all results in
                    cycles (800 ns)   flight are cleared, and ``res_valid`` falls at once.
                                      ``tb_ready`` falls within 3 ``clk_sample`` cycles, and records
                                      accepted in that window are lost. After the reset, no result
                                      is sent for a record accepted before ``tb_ready`` fell.
                                      Registers return to their reset values. Bank contents are
                                      kept.
``rst_reg_n``       8 ``clk_reg``     ``rp_ack`` and ``rp_rdata`` are cleared at once. An access
                    cycles (800 ns)   in progress may or may not have been performed.
=================== ================= =============================================================

The minimum lengths cover the synchroniser stages of the slowest clock that a
reset must reach and the round trip in which both sides of a crossing agree
that it is clear. The resets may be asserted in any combination and order.

``tb_ready`` stays low while ``rst_sample_n`` is low and while the core reset
holds the record crossing. It rises no earlier than the third ``clk_sample``
edge after both have ended. The core reset holds the record crossing until the
fourth ``clk_core`` edge after ``rst_core_n`` rises. ``rp_ack`` does not rise while ``rst_reg_n`` is
low, and does not rise later than 3 ``clk_reg`` cycles after ``rst_core_n``
falls until the core reset has ended. An access that is acknowledged in that
window was completed before the reset. A core reset does not lower an
``rp_ack`` that is already high. A request that is still raised when
the resets have ended is then performed and acknowledged as usual, so an
access cut by a reset is repeated. After a register reset alone, such a
request is taken on the fifth ``clk_reg`` edge after ``rst_reg_n`` rises (the
release on the second edge, then two edges to clear the crossing with the
core), and is acknowledged as many edges after that as an access that
starts with the port idle.

When ``scan_mode`` is 1, every internal reset is held inactive so that scan
shift and capture control every register.

Scan
----

In scan test the tester drives one shift clock on ``clk_core``,
``clk_sample`` and ``clk_reg``, sets ``scan_mode`` to 1 and shifts with
``scan_en`` at 1. Every register is on one of 8 chains from ``scan_in[i]`` to
``scan_out[i]``, whose lengths differ by at most one. The chains are added to
the netlist after synthesis, so the RTL ties ``scan_out`` to 0.

While ``scan_en`` is 1, no bank is read or written, so scan shift leaves the
coefficient, shape and record banks as they were. Capture cycles, with
``scan_en`` at 0, may read and write the banks.
