greenfinch-dpc interface
========================

This document gives what is seen at the ports of ``greenfinch_dpc`` and of
its partition ``corrector``, and every register. A testbench can be written
from it and from the specification. Times are in clocks of the named clock.
Codes are 14-bit two's complement. Phase P occupies bits [14P+13:14P] of a
code bus.

It describes release 2.2. The sections at its end give what the 1.25 GHz
speed grade changes (releases 3.0 to 3.2) and how releases 2.1 and 3.1
differ from 2.2 and 3.2 (section Releases 3.2 and 2.2). Releases 1.1 and
2.0 have release 2.1's function and differ from it in one place: their
corrected code can be -8192 (see Sample path). Release 1.0 differs in two more places, which the design review
gives with their failing cases (T4 and T5): its ``hreadyout`` can be low on
the first edges of an ``hresetn`` that meets a held transfer, and its slots
take an error registered on S - 5 without testing it.

Top-level ports
---------------

All ports sit at the two ends of the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - end
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - sample clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - async
     - ``clk`` domain reset, active low
   * - ``in_code``
     - in
     - 112
     - north
     - ``clk``
     - eight codes from the upconverter
   * - ``in_valid``
     - in
     - 1
     - north
     - ``clk``
     - ``in_code`` holds a word
   * - ``hclk``
     - in
     - 1
     - north
     -
     - AHB clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - async
     - ``hclk`` domain reset, active low
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - north
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - north
     -
     - test mode: reset synchronizers bypassed
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - 37
     - north
     - chain's clock
     - one bit per scan chain
   * - ``out_code``
     - out
     - 112
     - south
     - ``clk``
     - eight corrected codes
   * - ``out_valid``
     - out
     - 1
     - south
     - ``clk``
     - ``out_code`` holds a word
   * - ``lb_error[15:0]``
     - in
     - 16
     - south
     - ``clk``
     - loopback error of one sample, in code LSBs
   * - ``lb_tag[11:0]``
     - in
     - 12
     - south
     - ``clk``
     - receiver's loopback instant of the error
   * - ``lb_phase[2:0]``
     - in
     - 3
     - south
     - ``clk``
     - phase the error belongs to
   * - ``lb_valid``
     - in
     - 1
     - south
     - ``clk``
     - the ``lb_`` fields hold an error

Scan chains are numbered as follows. Chain 4P+c (c = 0 to 3) runs through
partition ``u_corrP``, chains 32 to 35 through the spine's ``clk`` registers,
and chain 36 through the ``hclk`` registers. Until scan is inserted,
``scan_out`` is driven low. Every chain is built from ASAP7's scan flop,
which has only an inverted output, so data inverts at every stage.

Sample path
-----------

A word is sampled from ``in_code`` on every rising edge of ``clk`` and
passes exactly 12 register stages on every phase: a word sampled on edge n
is on ``out_code`` from edge n + 11 to edge n + 12. A word taken
with ``in_valid`` low enters as eight zero codes and leaves with
``out_valid`` low. While ``out_valid`` is low, ``out_code`` is zero.

Each phase P is corrected from a window of four codes. ``x0`` is the word's
own code P, and ``x1`` to ``x3`` are codes P-1 to P-3. For phases 0 to 2
these reach into the previous word: code -1 is the previous word's code 7,
and so on. After reset the previous word is taken as zero.

The output of phase P is

    y = sat14s(x0 + ((sum over k < K of c[k] * t[k] + 2^15) >> 16))

with K = ``NUM_TERMS``, 16-bit two's complement coefficients ``c[k]`` from
the active bank, and ``>>`` an arithmetic shift. ``sat14s`` limits to the
symmetric range [-8191, 8191], so a sum of -8192 or below gives -8191 and
``y`` is never -8192. The terms are:

.. list-table::
   :header-rows: 1

   * - k
     - term
     - k
     - term
   * - 0
     - x0
     - 7
     - x0 * x2
   * - 1
     - x1
     - 8
     - x1 * x2
   * - 2
     - x2
     - 9
     - x2 * x2
   * - 3
     - x3
     - 10
     - x0 * x3
   * - 4
     - x0 * x0
     - 11
     - x1 * x3
   * - 5
     - x0 * x1
     - 12
     - x2 * x3
   * - 6
     - x1 * x1
     - 13
     - x3 * x3

A product term is the full 28-bit product ``p`` rounded at 2^-13 and
saturated: ``t = sat14((p + 2^12) >> 13)``, where ``sat14`` limits to
[-8192, 8191]. So (-8192) * (-8192) gives +8191, not -8192.

After reset every coefficient of both banks is zero, so ``out_code`` equals
the input code delayed by 12 clocks, except that an input of -8192 leaves
as -8191.

Loopback port
-------------

``lb_error`` is the DAC's output minus the ``in_code`` of that sample, for
one sample of phase ``lb_phase``, in code LSBs (two's complement). ``lb_tag``
is the receiver's count of its own loopback instants, one instant every 16
clocks. The receiver is not reset by ``rst_n``, so the spine maps its tags
onto its own instants with the ALIGN register (see Loopback alignment in
the specification). ``lb_valid`` qualifies the other three fields for one
clock. Errors are accepted in any order and at any rate. For each phase
only the newest error is kept.

Slots see the errors as the south port registers them, on the edge that
samples ``lb_valid`` high, with edges counted as in Resets below. A slot
that starts on edge S (see the specification, section Slots) takes the
error kept for its phase as it stood after edge S - 4, which is the newest
error of the phase registered on edge S - 6 or earlier, and its age is taken
from the instant counter as it stood after edge S - 4, and it is tested
against the events of the phase on edge S - 6 or earlier. An event on edge
S - 5 or later counts from the phase's next slot. It tests that error as the
specification describes (section Loopback alignment), and if the error
passes, the slot reads its history entry and updates with it. None of these
edges depends on ALIGN, and an error dropped on arrival for its age takes no
part.

.. list-table::
   :header-rows: 1

   * - error of the slot's phase registered on edge
     - what slot S does
   * - S - 6 or earlier
     - tests the newest, and uses it if it passes
   * - S - 5 to S - 1
     - leaves it for the phase's next slot

An error left by slot S is kept for the slot on S + 2048 unless a newer
error replaces it, and is tested there like any other. If slot S updated
the phase, that error was measured before the update's swap and fails, so
it is used only after a slot that did not update. If it carries the tag of
the error that slot S read, it is never used, because the history read
clears the phase's flag for that tag.

For example, phase 3's slot on edge 2949 (j = 11) takes an error of phase 3
registered on edge 2943 and uses it if it passes. An error of phase 3
registered on edges 2944 to 2948 waits for the slot on edge 4997. A
receiver that returns the errors of phase 3 every 128 clocks and happens
to register one on edge 2944 gives slot 2949 the one registered on edge
2816 instead.

AHB-Lite slave
--------------

The slave takes 32-bit single transfers. Bursts are taken as a sequence of
single transfers, one beat at a time. ``hprot``, ``hmastlock`` and
``hburst`` are ignored. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY.

Every register lives in the ``clk`` domain. Each transfer therefore crosses
into it, and ``hreadyout`` is low from the data phase until the answer
returns. An OKAY read takes 7 to 30 ``hclk`` cycles, depending on the
target. Errors use the two-cycle AHB ERROR response.

A transfer ends with ERROR, and has no effect, when:

* ``hsize`` is not 3'b010 (word), or ``haddr[1:0]`` is not zero,
* the address is not in the map below, or a read-only register is written,
* the ``clk`` domain is in reset or has not yet reported ready after a reset,
* the register's own rule below refuses it.

``haddr[31:16]`` is ignored. Bits that the tables do not name read zero
and ignore writes.

Access timing. The register rules below count ``clk`` edges from edge K,
the edge on which the ``clk`` side of the crossing takes a transfer's
request. Let A0 be the ``hclk`` rising edge that samples the address
phase. The slave raises the request on the next ``hclk`` rising edge, A1,
if the ``clk`` side has reported idle since the previous transfer that the
slave sent across. Otherwise it waits for that report, which the ``clk``
side gives on the fourth ``clk`` edge after the ``hclk`` edge H that
answers the previous transfer (after H, ``hreadyout`` is high for an OKAY
or ``hresp`` is high for an ERROR), and which the ``hclk`` side can use
from the third ``hclk`` edge after that. At the nominal clocks A1 is
therefore the later of A0 + 1 and H + 4. At 1.25 GHz (release 3.0) three
``clk`` periods are shorter than one ``hclk`` period, so the report can
come before H + 1, and A1 is then the later of A0 + 1 and H + 3 (see
Release 3.0). K is the third ``clk`` rising
edge after A1, where a ``clk`` edge at the same instant as A1 is not
counted. A transfer that the slave refuses itself raises no request.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - what happens
   * - K
     - the crossing takes the request
   * - K + 3
     - The register hub serves the access. A global register is written,
       or read as it stands before this edge, and an access to a
       partition or to the engine state is checked against its refusal
       rules and sent on. An access that meets a seed read of the engine
       (a read of the seeded phase's active bank through the hub) waits
       until that read has been answered, and every later edge of these
       rules moves with it.
   * - K + 6
     - a write of COEF_NEXT, BANK or CAPTURE takes effect in the partition

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - region
   * - 0x0000 to 0x00FF
     - global registers
   * - 0x4000 to 0x4FFF
     - engine state window
   * - 0x8000 + 0x1000 * P to 0x8FFF + 0x1000 * P
     - partition P (registers and capture memory)

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - INFO
     - RO
     - [7:0] ``NUM_TERMS``, [15:8] version (0x22, see the table under Release 3.0)
   * - 0x04
     - CTRL
     - RW
     - [7:0] ADAPT_EN, one bit per phase
   * - 0x08
     - STATUS
     - RO
     - [0] INIT_DONE, [1] ENGINE_BUSY, [2] ALIGN_SET, [6:4] phase of the
       current or last slot, [15:8] SEED_PENDING per phase
   * - 0x0C
     - ALIGN
     - RW
     - [11:0] TAG_OFFSET, [19:16] STROBE_PHASE
   * - 0x10
     - INSTANT
     - RO
     - [11:0] instant counter, [19:16] clock phase counter
   * - 0x14
     - LB_LAST
     - RO
     - [11:0] ``lb_tag`` of the last error, [19:16] clock phase counter
       when it arrived, [26:24] its ``lb_phase``, [31] an error has
       arrived since reset
   * - 0x18
     - LB_INSTANT
     - RO
     - [11:0] instant counter when the last error arrived
   * - 0x1C
     - UPDATE_CYCLES
     - RO
     - [8:0] clocks of the longest update since reset, from its slot's
       start to its swap
   * - 0x20 + 4P
     - COUNT[P]
     - RO
     - [15:0] updates done for phase P, [31:16] slots of phase P that
       idled with adaptation enabled; both saturate at 0xFFFF

All global registers reset to zero on ``rst_n``. The counters in LB_LAST
and LB_INSTANT are taken as they stand in the clock after the edge that
registers the error at the south port. A read whose request is taken on
edge E + 1 or later shows the error registered on edge E, in both
registers.

CTRL. Setting ADAPT_EN[P] from 0 to 1 makes phase P's next slot a seed slot:
the engine resets P's factor and loads P's weights from P's active
coefficient bank, so coefficients loaded over AHB are the starting point.
A write that sets any ADAPT_EN bit while ALIGN_SET or INIT_DONE is low ends
with ERROR and changes nothing. Clearing ADAPT_EN[P] during P's update lets
that update finish, including its swap. Clearing ADAPT_EN[P] keeps a
pending seed, and P is seeded at its first slot with ADAPT_EN[P] set. A write changes ADAPT_EN on edge
K + 3 (see Access timing). A slot that starts on edge S acts on ADAPT_EN
as it stood after edge S - 2, so it follows every write whose request was
taken on edge S - 5 or earlier and none taken later. The table under
Where requests meet gives both outcomes.

STATUS. ALIGN_SET is read as it stands. The other fields are copies and
show the state after edge K + 1 of the read, so INIT_DONE, which rises on
edge 130 (see Resets), is read as 1 from K = 129 on. The phase field
[6:4] is zero until slot 1 and then holds the phase of the slot in
progress, which changes one edge before the slot starts (slots are defined
in the specification, section Slots). A read returns
``floor((K - 131) / 256) mod 8`` for K of 131 or more, and zero before.
SEED_PENDING[P] rises on edge K + 5 of the CTRL write that sets
ADAPT_EN[P] and falls on the first edge of the slot that seeds P. It never
rises when that slot starts on edge K + 5 itself.

ALIGN. Writing it sets ALIGN_SET, which ``rst_n`` clears. TAG_OFFSET is
added to ``lb_tag`` (modulo 4096) to give the aligned tag. STROBE_PHASE
selects the clock, of every 16, on which the history strobe falls: a strobe
falls on each clock at which the clock phase counter equals STROBE_PHASE.
Software finds both from LB_LAST and LB_INSTANT, as the specification shows under
Loopback alignment.

INSTANT. A read returns both counters as they stood after edge K + 1. The
counters are defined in the specification, section History strobe. For
example, with STROBE_PHASE at zero since the reset, a read whose request
is taken on edge 204 returns clock phase 11 and instant 13.

COUNT. An idle slot that starts on edge S is counted in every read served
(on edge K + 3) from edge S + 12 on. An update is counted in reads served
from edge S + 180 on, and not in those served on S + 170 or earlier.

Engine state window
~~~~~~~~~~~~~~~~~~~

Address 0x4000 + 4 * (256 * m + 2 * w + h) reads value h (0 for bits
[23:0], 1 for bits [47:24]) of word w of the engine's memory m (0 to 3), as
bits [23:0] of ``hrdata``. Bits [31:24] read zero. The window is read-only.
A read ends with ERROR while any ADAPT_EN bit is set, while a slot is
seeding or updating a phase, or before INIT_DONE. This refusal and CTRL's
both test INIT_DONE as STATUS shows it, after edge K + 1, so a request
taken on K = 128 ends with ERROR and one taken on K = 129 is served. The
memory layout is given in the adaptation document, section Memory layout.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets are from 0x8000 + 0x1000 * P. They are forwarded to the partition
as word addresses ``reg_addr`` = offset[11:2].

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000 + 4k
     - COEF_NEXT[k]
     - RW
     - [15:0] coefficient k of the inactive bank, sign-extended on read
   * - 0x040 + 4k
     - COEF_LIVE[k]
     - RO
     - [15:0] coefficient k of the active bank, sign-extended
   * - 0x080
     - BANK
     - RW
     - read: [0] index of the active bank; write [0] = 1: swap the banks
   * - 0x084
     - CAPTURE
     - RW
     - read: [0] BUSY, [1] DONE; write [0] = 1: arm
   * - 0x800 to 0xFFC
     - CAPTURE_MEM
     - RO
     - pair n = offset[10:2]: [13:0] input code, [29:16] corrected code

Here k runs from 0 to ``NUM_TERMS`` - 1. COEF_NEXT and COEF_LIVE for k at
or above ``NUM_TERMS`` read zero and ignore writes.

Writes to COEF_NEXT[k] and BANK of partition P end with ERROR when, on
edge K + 3, ADAPT_EN[P] is set or a slot of phase P was busy after edge
K + 1. Writes to COEF_NEXT[k] for k at or above ``NUM_TERMS`` are answered
OKAY and ignored, whatever ADAPT_EN and the slots. A slot is busy from its first edge S until its seed ends, its
history entry idles it, or its update ends on edge S + 170 (see the
specification, section Slots). So the engine and AHB never write a bank
together, and a swap from BANK never falls on the engine's swap or next to
it. A swap, from the engine or from BANK, takes effect between two
samples: every sample is corrected with all old or all new coefficients.
A read of COEF_NEXT or COEF_LIVE returns the coefficient as it stood after
edge K + 5, so a read that meets an engine write of the same coefficient
gets the new value only if the write came on edge K + 5 or earlier.

CAPTURE. Writing 1 to bit 0 clears DONE, sets BUSY and records the next 512
consecutive samples of phase P, valid or not, as pairs of the input code
``x0`` and the corrected code that left on ``cor_code`` for it. BUSY falls
and DONE rises when the last pair is written. Arming while BUSY restarts
the capture. The first pair is the word that N sampled on edge K - 3 of the
arming write, whose corrected code leaves the partition on edge K + 6. A
read of CAPTURE_MEM while BUSY ends with ERROR, because the capture owns
the memory. Pairs not yet written since reset read an unknown
value.

Partition ``corrector``
-----------------------

Every port is on the edge that faces the spine. Every input is registered
at the partition's edge (stage R1), and every output comes straight from a
register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - clock from the row station
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the row station, active low
   * - ``win_valid``
     - in
     - 4
     - valid bit of the word that each of x0 to x3 came from
   * - ``win_code``
     - in
     - 56
     - x0 in [13:0], x1 in [27:14], x2 in [41:28], x3 in [55:42]
   * - ``win_hist_we``
     - in
     - 1
     - history strobe: store this window
   * - ``win_hist_addr``
     - in
     - 8
     - history address for the strobe
   * - ``cor_valid``
     - out
     - 1
     - ``cor_code`` holds a sample
   * - ``cor_code``
     - out
     - 14
     - corrected code, zero while ``cor_valid`` is low
   * - ``coef_we``, ``coef_addr[3:0]``, ``coef_data[15:0]``
     - in
     -
     - engine write of the inactive bank
   * - ``coef_swap``
     - in
     - 1
     - swap the banks
   * - ``hist_re``, ``hist_addr[7:0]``
     - in
     -
     - engine's history read
   * - ``hist_valid``
     - out
     - 1
     - read reply: ``hist_code`` and ``hist_code_ok`` hold the entry
   * - ``hist_code``
     - out
     - 56
     - the stored window
   * - ``hist_code_ok``
     - out
     - 1
     - all four codes of the stored window were valid
   * - ``reg_req``, ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     -
     - register request, ``reg_req`` high for one clock
   * - ``reg_ack``, ``reg_err``, ``reg_rdata[31:0]``
     - out
     -
     - answer, ``reg_ack`` high for one clock
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift enable, test mode
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 4
     - the partition's four chains

The window input ``win_*`` is timed so that a sample's corrected code leaves
on ``cor_code`` 8 clocks after its window enters: the window is registered
at R1 and the output at R8. ``cor_valid`` follows ``win_valid[0]``.

History. On a clock with ``win_hist_we`` high the partition stores its
window and the four valid bits at ``win_hist_addr``. The store reaches the
memory one clock after R1. A history read (``hist_re`` high for one clock)
answers with ``hist_valid`` high for one clock, normally 3 clocks after
``hist_re`` is registered at R1. When the read meets a store on the memory
port, the store goes first and the answer comes one clock later. Only one
history read may be outstanding.

Register bus. One request may be outstanding. ``reg_ack`` answers each
``reg_req`` 2 clocks after it is registered at R1, or 3 clocks for a
capture memory read. ``reg_rdata`` is zero on a write or an error. A
COEF_NEXT write for k at or above ``NUM_TERMS`` is answered without error
and ignored. ``reg_err`` is high with ``reg_ack`` for a
write to a read-only register, an unknown address, or a capture memory
read while BUSY. A request that arrives while the partition is in reset is
dropped, but the spine never sends one then.

Coefficients. ``coef_we`` writes ``coef_data`` into coefficient
``coef_addr`` of the inactive bank. ``coef_swap`` makes the inactive bank
active for the next sample at R4, where the coefficient products start. A
BANK write and ``coef_swap`` registered at R1 on the same clock swap once,
and on different clocks each of them swaps. The engine does not write and
swap on the same clock, and the spine refuses register writes to the
inactive bank while the engine may write it.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through
a two-flop reset synchronizer in their own domain. Below it each domain
uses a synchronous reset. ``rst_n`` reaches the partitions through the row
stations two clocks after the spine. Because every unit registers its
reset once, ``out_valid`` can stay high for one clock after ``rst_n`` is
asserted. With ``scan_mode`` high both
synchronizers are bypassed, so the reset ports act directly. With
``scan_mode`` high every edge of the release table below comes two clocks
earlier, the first word on edge 1.

.. list-table::
   :header-rows: 1

   * - event
     - what happens
   * - ``rst_n`` alone
     - The sample pipeline, coefficients, capture, loopback alignment,
       engine and global registers reset. ``in_valid`` and ``lb_valid``
       are ignored during reset, and ``out_valid`` stays low until the
       first valid word taken after it leaves (see the release table
       below).
       Adaptation is off until software writes ALIGN and sets ADAPT_EN
       again. An AHB transfer that meets the reset, or comes before the
       ``clk`` side has reported ready again, ends with the two-cycle
       ERROR. A write that was under way when the reset came may or may
       not have been done.
   * - ``hresetn`` alone
     - The AHB slave goes idle. While ``hresetn`` is low the master must
       keep the bus idle, as AHB requires, and ``hreadyout`` is high on
       every ``hclk`` edge, however short the pulse and whatever transfer
       the slave was holding. A held transfer that the reset cuts is
       dropped. The ``clk`` domain goes on correcting and adapting. A
       request already raised to the ``clk`` domain stays up until the
       ``clk`` side answers it or reports not ready, and that answer is
       dropped, so an access under way there finishes exactly once. The
       slave raises no new request until the ``clk`` side reports idle, so
       a stale answer can never complete a new transfer, and the first
       transfer after the reset waits for that report. See the release of
       ``hresetn`` below.
   * - both
     - Both of the above.

An AHB transfer needs ``clk`` running. With ``clk`` stopped it can wait with
``hreadyout`` low until ``clk`` runs, and it then ends with ERROR.

Release of ``rst_n``. ``clk`` rising edges are counted from edge 0, the first
rising edge at which ``rst_n`` is sampled high. When ``rst_n`` rises
between two rising edges, edge 0 is the next rising edge, wherever the
release falls in the cycle. A testbench should therefore change ``rst_n``
away from the rising edge (on the falling edge, for example), because a
change on the rising edge itself is a race that simulators order
differently. In silicon a release inside the synchronizer flop's recovery
window can be taken one edge later. With ``scan_mode`` low:

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - what happens
   * - 0
     - ``rst_n`` is first sampled high
   * - 3
     - The ``in_code`` and ``in_valid`` sampled on edge 3 are the first
       word taken, which is corrected and leaves on ``out_code`` from edge
       14 (see Sample path). Every word sampled before edge 3 is dropped,
       and ``out_valid`` stays low until the first word taken with
       ``in_valid`` high leaves. The first loopback error taken is also
       the one sampled on edge 3, and LB_LAST records it.
   * - 11
     - The ``clk`` side reports ready. A request that was raised before
       the reset and is still up delays this to the third ``clk`` edge
       after the request falls, if that comes later.
   * - 130
     - The engine has swept its four memories (edges 3 to 130), and
       INIT_DONE rises.

An AHB transfer whose address phase falls in the first ``hclk`` cycle
after ``rst_n`` rises ends with the two-cycle ERROR, because the ``clk``
side still reports not ready. The ``hclk`` side sees the ready level of
edge 11 through its two-flop synchronizer, so every address phase sampled
on or before the second rising edge of ``hclk`` after ``clk`` edge 11 ends
with ERROR, and transfers from the third such edge on are served. An
``hclk`` edge at the same instant as ``clk`` edge 11 is not counted. This
holds when ``rst_n`` was low for at least three ``hclk`` cycles, which lets
the ``hclk`` side see the not-ready level before the release.

Release of ``hresetn``. ``hclk`` rising edges are counted from edge 1, the
first rising edge at which ``hresetn`` is sampled high. Edge 1 ends the
data phase of the IDLE transfer that the master drove on the last edge of
the reset, and the slave gives it a zero-wait OKAY. The slave's reset
synchronizer releases the slave on edge 2. A transfer whose address phase
meets edge 1 or edge 2 is taken all the same. The slave holds
``hreadyout`` low through its data phase until it is out of reset, and the
transfer is then done as any other. Its request rises on edge 4, which
takes the place of A1 in the access timing, or later if the ``clk`` side
has not yet reported idle. It ends OKAY once it is done, or with the
two-cycle ERROR if it is refused (a size other than a word, an unaligned
address, or the ``clk`` side not ready). It is refused for a ``clk`` side
not ready as an address phase sampled on edge 3 would be (see Release of
``rst_n``). With ``scan_mode`` high the
synchronizer is bypassed, and the slave is out of reset on edge 1.

With ``scan_mode`` low the slave takes the fall of ``hresetn`` on the
first ``hclk`` rising edge after it, through a register of its reset. On
that edge every flop of the slave still acts as if the reset had not come,
and from the next edge on all of them are reset, so no flop takes the
fall between edges. After that edge, and until the slave is out of
reset, ``hresp`` is low, so an ERROR response that the fall cut, or one
that starts on that edge, does not reach edge 1 of the release. A held
transfer is dropped, and not done, if its request has not risen by that
edge. Its data phase ends with the reset.
Once the request is up the transfer is in the crossing and is done
exactly once, as for any transfer that ``hresetn`` meets there.

``hresetn`` can be as short as one ``hclk`` edge, and the release after it
behaves as any release, edge by edge, whatever the slave was holding when
it came. For example, a write met on edge 1 and cut by a one-edge pulse in
its first data cycle is dropped, ``hreadyout`` is high on that edge, and on
edge 1 of the next release the slave gives the zero-wait OKAY and takes a
new transfer. This holds because ``hreadyout`` is driven high from the
``hresetn`` port itself, ``hresp`` is held low while the slave's own
synchronized reset is asserted, and the slave ignores its second hold flop
while that reset is asserted. A one-edge pulse can leave that flop set
from the transfer it cut, and it clears on edge 1 of the release.

Crossing handshake
~~~~~~~~~~~~~~~~~~

The ``hclk`` side holds a request level with the address, write flag and
write data stable under it. The ``clk`` side returns three levels through
two-flop synchronizers: ``ack`` (the answer is ready, with read data and
error held stable), ``ready`` and ``idle``.

* ``ready`` is low from the ``clk`` reset until the ``clk`` side sees the
  request low and the partitions have left reset. While the synchronized
  ``ready`` is low, the ``hclk`` side answers ERROR and raises no request.
  If it falls while a request is up, the request is dropped and the
  transfer ends with ERROR.
* ``idle`` is high when the ``clk`` side is ready, holds no access and sees
  the request low. The ``hclk`` side raises a request only while the
  synchronized ``idle`` is high. Its synchronizer resets to low, and so
  does the one of ``ack``.
* ``hresetn`` does not drop a raised request. The request falls only when
  the synchronized ``ack`` or a low ``ready`` is seen. It stays up
  because a request cut short by ``hresetn`` can still be on its way
  through the ``clk`` side's synchronizer, where the ``hclk`` side would
  then read a stale ``idle``. So ``rst_n`` must be asserted with
  ``hresetn`` at power-up.
* The request falls when the synchronized ``ack`` is seen, and ``ack``
  falls when the ``clk`` side sees the request low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - engine and AHB on a coefficient bank
     - AHB writes and swaps of phase P are refused (ERROR) while ADAPT_EN[P]
       is set or a slot of P is busy. Reads are always served, and return
       the bank as it stood after edge K + 5.
   * - BANK write of phase P and the engine's swap for P
     - They never meet on one clock or on neighbouring clocks. A BANK write
       can come near the engine's swap only when ADAPT_EN[P] has been
       cleared during P's update. It ends with ERROR when its request is
       taken on edge S + 168 or earlier (S being the slot's first edge).
       Taken on S + 169 or later, it swaps on K + 6, at least two clocks
       after the engine's swap on S + 173. Both swaps then take effect,
       in that order, so the bank that was active before the update is
       active again and the update's coefficients are left in COEF_NEXT.
       With STROBE_PHASE = 2 every S-based edge is one later.
   * - capture and AHB read of the capture memory
     - the read ends with ERROR while BUSY
   * - AHB read of the engine state and an update
     - refused (ERROR) while any phase is enabled or the engine is busy
   * - history store and history read
     - the store goes first, the read answers one clock later
   * - two errors for one phase before its slot
     - the newer is kept
   * - an error of phase P and the start of P's slot
     - given under Loopback port
   * - CTRL write and a slot start
     - A slot starting on edge S follows a CTRL write taken on K = S - 5
       or earlier. For a write taken on S - 4 or later, including one
       whose new value is written on the slot's first edge (K = S - 3),
       the slot acts on the old value. Setting ADAPT_EN[P] then leaves
       P's slot S doing nothing, and P is seeded at its next slot,
       S + 2048. Clearing ADAPT_EN[P] then lets slot S seed, update or
       idle as if it were still set, and an update finishes with its
       swap.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 1.25 GHz (800.0 ps) with release 2.1's
function, ports and register map. The engine's added pipeline stages
(specification, Speed grade) move every edge of an update from the
coefficient writes on by 35 clocks, and INFO's version field changes. The
crossing's rules are the same, but at this clock ratio the idle report can
come before H + 1 (see Access timing). Everything not listed here is as
above.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - coefficient k written into the inactive bank
     - S + 159 + k
     - S + 194 + k
   * - update ends (``busy`` low), UPDATE_CYCLES
     - S + 170, 170 (171 with STROBE_PHASE 2)
     - S + 205, 205 (206 with STROBE_PHASE 2)
   * - first word corrected with the new coefficients, sampled by N on
     - S + 169
     - S + 204
   * - bank select changes in the partition
     - S + 173
     - S + 208
   * - BANK write after ADAPT_EN is cleared during an update: ERROR when
       taken on or before, and swapping on K + 6 when taken from
     - S + 168, S + 169
     - S + 203, S + 204
   * - an update counted in COUNT reads served from edge
     - S + 180 (not on S + 170 or earlier)
     - S + 215 (not on S + 205 or earlier)
   * - A1 after an answered transfer
     - the later of A0 + 1 and H + 4
     - the later of A0 + 1 and H + 3 or H + 4, from the edge of the
       ``clk`` side's idle report
   * - INFO [15:8]
     - 0x01
     - 0x30

INFO's version field reads 0x01 in releases 1.0 to 2.1, so software cannot
tell those apart by it. From releases 2.2 and 3.0 on its high nibble
[15:12] gives the release and its low nibble [11:8] the revision. From
release 3.0 on, tie cells set the revision, so a metal-only change can
move it.

.. list-table::
   :header-rows: 1

   * - release
     - INFO [15:8]
   * - 1.0, 1.1, 2.0, 2.1
     - 0x01
   * - 2.2
     - 0x22
   * - 3.0
     - 0x30
   * - 3.1
     - 0x31
   * - 3.2
     - 0x32

Release 3.1 is release 3.0 with its power brought down (specification,
Power recovery). Its ports, register map and every edge are release
3.0's. Only INFO's version field differs, at 0x31: release 3, revision 1.
The SRAMs of each partition are now clocked only on the clocks that
access them, which no port shows.

Releases 3.2 and 2.2
--------------------

Release 3.2 is release 3.1, and release 2.2 is release 2.1, with two
changes of the spine. Their ports, register map and other edges are those
of the release they replace.

* An ALIGN write, and a BANK write that swaps the banks of phase P, are
  events of the loopback alignment, as the engine's swap of P is. A slot
  refuses an error measured before the last event of its phase
  (specification, Loopback alignment). Releases 3.1 and 2.1 counted only
  the engine's swap, so after a realignment, an ``rst_n`` or a reload
  through BANK a slot could pair an error with the window or the
  coefficients of another word.
* The AHB slave takes the fall of ``hresetn`` on the next ``hclk`` edge,
  as Release of ``hresetn`` describes. In releases 3.1 and 2.1 it reached
  the slave's flops between edges, so a fall inside the setup and hold
  window of the edge on which a held request rose could send a request
  with part of the previous transfer's address, direction or data.

INFO's version field reads 0x32 in release 3.2 and 0x22 in release 2.2.
