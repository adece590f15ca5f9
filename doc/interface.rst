=====================
sumbing-tdq Interface
=====================

1 Ports and transfers
=====================

``sumbing_tdq`` has the ports listed in this document and no others. The wide streams and their
controls lie on the south edge and run on ``clk``. AHB-Lite, clocks, resets and scan lie on the west
edge, and AHB-Lite runs on ``hclk``. Widths are in bits. Element i of a beat is at bits [16i+15:16i]
for BF16 and at [8i+7:8i] for E4M3. The number formats and the rounding of every value are those of
Specification, section 2.

1.1 Stream transfers
--------------------

Every stream has a valid and a ready. A transfer happens at a rising ``clk`` edge at which both are
high. The rules below hold for every stream in both directions.

- A source that raises valid keeps valid and the payload unchanged until the transfer. Only the core
  reset (section 7.2) takes a valid of the design down without a transfer, and the NI and the
  scheduler may do the same while ``rst_n`` is low.
- valid never waits for ready. Every ready of the design comes from registers and does not depend on
  the valid of the same port in the same cycle.
- A ready may rise and fall in any cycle, with or without valid.
- The payload of a design output is undefined while its valid is low, except the last flags
  (``desc_last``, ``egr0_last``, ``egr1_last``, ``comb_out_last``), which are then low.

2 Dispatch
==========

The dispatch stream carries BF16 tokens. Its ports are listed below.

==============  ===  =====  ===================================================
Port            Dir  Width  Meaning
==============  ===  =====  ===================================================
``disp_valid``  in   1      a beat is presented
``disp_ready``  out  1      the beat is taken at the next edge if valid
``disp_data``   in   1024   64 BF16 elements, element i at [16i+15:16i]
``disp_last``   in   1      beat 1 of the token's last block, ignored on beat 0
==============  ===  =====  ===================================================

A token is 1 to 64 blocks of 128 elements. A block is two beats, beat 0 with elements 0 to 63 and
beat 1 with elements 64 to 127. ``disp_last`` ends a token on beat 1, and beat 1 of a token's 64th
block ends it even when ``disp_last`` is low. The first beat after reset, and the first after the
end of a token, is the first beat of a new token. Tokens are numbered in the order of their first
beats, and the routing and descriptors follow that order.

A token is stored from its first beat until its slots are freed (section 5.3). A slot is stored from
its block's beat 0 until it is freed. A token is pending from its first beat until its last
descriptor has been transferred. ``disp_ready`` is low in every cycle in which the next beat would
break one of the rules below, and it can stay low for one more cycle after the cause has gone.

- The core is in reset (section 7.2).
- The next beat is a token's first beat, and CTRL.dispatch_hold is set, the core has not yet taken
  CTRL since its reset (section 7.2), sixteen tokens are pending or 128 tokens are stored.
- The next beat is a beat 0 and all 512 slots are stored.
- Rev B only, a write to the store lost its bank to an egress read three cycles before, which can
  happen only while the store is more than three quarters full. Each such cycle holds one beat, so
  a one-block read holds dispatch for at most two beats, and a write that keeps losing while egress
  reads keep its bank busy holds dispatch for as many cycles.

The first block after reset takes slot 0, and each later block the next slot modulo 512. The first
token after reset gets token tag 0, and each later token the next tag modulo 128. Without
contention, with the routing beat waiting and ``desc_ready`` high, the first descriptor of a
one-block token is transferred at most 14 edges after the edge that takes its beat 1.

3 Routing
=========

The scheduler sends one routing beat per token, in token order. The ports are listed below.

================  ===  =====  ===========================================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================================
``route_valid``   in   1      a routing beat is presented
``route_ready``   out  1      the beat is taken at the next edge if valid
``route_expert``  in   64     expert id of choice j (0 to 7) at [8j+7:8j], rank = id[7:3]
``route_weight``  in   128    BF16 gate weight of choice j at [16j+15:16j]
``route_token``   in   16     token id, returned in every descriptor of the token
``route_first``   in   1      batch start, the 32 rank counters are cleared before this
                              token
================  ===  =====  ===========================================================

The design holds one routing beat in a buffer ahead of the token whose descriptors it is sending.
``route_ready`` is high while that buffer is empty. It does not wait for the token's blocks, or even
for its first dispatch beat, so a routing beat that is presented early is taken early and waits in
the buffer. The beat leaves the buffer once every block of its token is in the store, at the
earliest at the edge that presents the last descriptor of the token before it, so the descriptors of
a token leave only after all its blocks are in the store.

4 Descriptors
=============

A token gets one descriptor for each rank that its eight choices name. The ports are listed below.

================  ===  =====  ===========================================================
Port              Dir  Width  Meaning
================  ===  =====  ===========================================================
``desc_valid``    out  1      a descriptor is presented
``desc_ready``    in   1      the NI takes it at the next edge if valid
``desc_token``    out  16     ``route_token`` of the token
``desc_rank``     out  5      destination rank
``desc_slot``     out  16     receive slot of the token in that rank
``desc_base``     out  9      first store slot of the token
``desc_count``    out  6      blocks of the token less one
``desc_tag``      out  7      token tag, returned in egress beats
``desc_experts``  out  8      bit e set when local expert e (id = 8 x rank + e) is chosen
``desc_weight``   out  128    weight of local expert e at [16e+15:16e], zero where not
                              chosen
``desc_last``     out  1      last descriptor of the token
================  ===  =====  ===========================================================

The descriptors of a token leave in ascending rank order, at most one a cycle, and those of
different tokens never interleave. The token's slots hold its blocks in order, block k in slot
``desc_base`` + k modulo 512. ``desc_slot`` is the value of the rank's 16-bit counter before this
token, modulo 65,536. Each token advances the counter of each rank it names by one, however many of
its choices fall on that rank, and ``route_first`` clears all 32 counters first. When two choices
name the same expert, the weight of the higher-numbered choice is sent.

For example, choices 0 to 7 naming experts 17, 18, 17, 40, 41, 200, 201 and 255 give four
descriptors, for ranks 2, 5, 25 and 31. The one for rank 2 has ``desc_experts`` = 0x06, the weight
of choice 2 at [31:16] and that of choice 1 at [47:32]. The one for rank 31 has ``desc_experts`` =
0x80 and ``desc_last`` set.

5 Egress
========

5.1 Requests
------------

The NI reads the store over two ports that work independently. The request ports of port 0 are
listed below, and those of port 1 (``egr1_req_``) are alike.

====================  ===  =====  ========================================================
Port                  Dir  Width  Meaning
====================  ===  =====  ========================================================
``egr0_req_valid``    in   1      a request is presented
``egr0_req_ready``    out  1      the request is taken at the next edge if valid
``egr0_req_slot``     in   9      first slot to read
``egr0_req_count``    in   6      blocks to read less one
``egr0_req_release``  in   1      last request of the token, frees its slots (section 5.3)
====================  ===  =====  ========================================================

A request covers slots ``egr0_req_slot`` to ``egr0_req_slot`` + ``egr0_req_count``, modulo 512,
which must all belong to one stored token that has had its descriptors. It is usually the whole
token (``desc_base`` and ``desc_count``). The port holds two requests, one being issued and one
waiting, and up to eight release requests that have not yet been acted on (section 5.3).
``egr0_req_ready`` is low while the waiting entry is occupied, which includes the cycle after every
accepted request, or while eight release requests are held.

5.2 Data
--------

Each request returns its beats on the port that accepted it. The data ports of port 0 are listed
below, and those of port 1 (``egr1_``) are alike.

==============  ===  =====  ======================================================
Port            Dir  Width  Meaning
==============  ===  =====  ======================================================
``egr0_valid``  out  1      a beat is presented
``egr0_ready``  in   1      the NI takes it at the next edge if valid
``egr0_data``   out  512    E4M3 element j of the beat at [8j+7:8j]
``egr0_scale``  out  8      UE8M0 scale of the block
``egr0_tag``    out  13     token tag at [12:6], block index in the token at [5:0]
``egr0_last``   out  1      last beat of the request
==============  ===  =====  ======================================================

A request with count n returns 2(n + 1) beats. Beat i is beat i mod 2 of slot (``egr0_req_slot`` +
i/2) modulo 512, beat 0 with elements 0 to 63 and beat 1 with elements 64 to 127 of the block. The
requests of one port return in the order in which they were accepted. The order between the two
ports is free. The data is the block as dispatched, quantized as Specification, section 2.1 defines.

5.3 Release and the life of a slot
----------------------------------

The NI must keep the rules below. Breaking them gives undefined data on egress and can free slots
that are still being read.

- Read only slots of a token whose first descriptor has been transferred and whose release has not
  yet been accepted.
- Put ``release`` on exactly one request per token, the last that the NI issues for that token on
  either port.
- Present the release request only after every other request of that token has been accepted. A
  request accepted on the other port in the same cycle as the release counts as accepted before it.
- Release every token in the end. Tokens that are never released fill the store and stop dispatch.

The design acts on a release once the release request's last beat, and the last beat of every
request accepted before it or in the same cycle on either port, have been transferred. The token
whose tag the release request's beats carry is then released. Slots are freed in allocation order,
so a released token keeps its slots until every older token is released too. A freed slot can be
allocated again from the next cycle on. Releases are taken one an edge, from the edge that transfers
the last beat that each waits for, those of port 0 before those of port 1 and each port's in request
order. A released token's slots are freed at most 12 edges after its release is taken, or 2 edges
after the slots of the token allocated before it are freed, whichever is later.

6 Combine
=========

6.1 Input
---------

Combine takes returned FP8 blocks. The input ports are listed below.

==================  ===  =====  ==========================================================
Port                Dir  Width  Meaning
==================  ===  =====  ==========================================================
``comb_in_valid``   in   1      a beat is presented
``comb_in_ready``   out  1      the beat is taken at the next edge if valid
``comb_in_data``    in   512    64 E4M3 elements, element i at [8i+7:8i]
``comb_in_scale``   in   8      UE8M0 scale of the beat
``comb_in_weight``  in   16     BF16 gate weight of the beat
``comb_in_last``    in   1      second beat of the block's last contribution, ignored on a
                                first beat
==================  ===  =====  ==========================================================

A contribution is two beats, elements 0 to 63 and then 64 to 127. The contributions of a block come
back to back, and ``comb_in_last`` ends the block. The first beat after reset, and the first after a
block has ended, begins a new block. Each beat is computed with its own scale and weight. The result
of a block is the sum over its contributions of element x 2^(scale - 127) x weight, in arrival
order, with the rounding of Specification, section 2.2.

``comb_in_ready`` is low while three blocks are owed. A block is owed from the edge that takes its
last beat until the edge that transfers its output beat with ``comb_out_last``. The port can take a
beat every cycle, but blocks of one or two contributions are taken at a lower rate (Specification,
section 8.2).

6.2 Output
----------

Each block leaves as two BF16 beats on the output ports listed below.

==================  ===  =====  ===========================================
Port                Dir  Width  Meaning
==================  ===  =====  ===========================================
``comb_out_valid``  out  1      a beat is presented
``comb_out_ready``  in   1      the NI takes it at the next edge if valid
``comb_out_data``   out  1024   64 BF16 elements, element i at [16i+15:16i]
``comb_out_last``   out  1      second beat of the block
==================  ===  =====  ===========================================

The first beat holds elements 0 to 63 and the second elements 64 to 127. Blocks leave in the order
in which their last beats were taken.

7 Clocks, resets and scan
=========================

7.1 Ports
---------

The clock, reset and scan ports are listed below.

============  ===  =====  =========  ============================================================
Port          Dir  Width  Clock      Meaning
============  ===  =====  =========  ============================================================
``clk``       in   1                 core clock, 1.000 ns
``rst_n``     in   1      none       core reset, asynchronous, active low
``hclk``      in   1                 fabric clock, 2.500 ns, asynchronous to ``clk``
``hresetn``   in   1      hclk       fabric reset, active low, released on ``hclk`` by the fabric
``scan_en``   in   1      static     1 in scan shift, 0 in operation
``scan_in``   in   5      clk, hclk  chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``hclk``
``scan_out``  out  5      clk, hclk  chain outputs, undefined in operation
============  ===  =====  =========  ============================================================

7.2 Core reset
--------------

``rst_n`` must be low for at least 8 ``clk`` cycles and may fall and rise at any time. Both edges
are synchronized inside. The behaviour at the ports is:

- All ready and valid outputs on ``clk`` fall at the third ``clk`` edge that follows the fall of
  ``rst_n``, or at the fourth when its synchronizer needs an extra edge to resolve. Transfers at
  earlier edges are taken as usual and then lost with the rest of the core state.
- They can rise again at the seventh edge that follows the rise of ``rst_n``, or at the eighth with
  the extra edge, so the first transfer can happen at the eighth edge at the earliest.
  ``egr0_req_ready``, ``egr1_req_ready`` and ``comb_in_ready`` rise at the seventh edge (the eighth
  with the extra edge).
- ``disp_ready`` also waits until the core has taken CTRL again from the AHB-Lite side, which
  happens within 40 ``clk`` cycles after ``rst_n`` rises while ``hresetn`` is high. While
  ``hresetn`` is low it waits until ``hresetn`` has risen, and then at most 40 ``clk`` cycles more.
- After the reset the store is empty, no token is pending, slots and token tags start at 0, the 32
  rank counters and the event counters are 0, and the combine starts a new block. The NI and the
  scheduler must drop every token, request and beat that was outstanding.
- The AHB-Lite port goes on working. Reads return the last copy of STATUS and the counters until the
  core is out of reset, and their reset values afterwards. A CTRL write while the core is in reset
  completes as section 8.2 gives, and the core takes the written value when it has left reset.

7.3 Fabric reset
----------------

``hresetn`` must be low for at least 2 ``hclk`` cycles and is released synchronously to ``hclk``.
The behaviour at the ports is:

- While it is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``ahb_hrdata`` is 0 and
  transfers are ignored.
- A transfer whose address phase is at the first ``hclk`` edge with ``hresetn`` high is taken.
- CTRL becomes 0, and the core clears dispatch_hold once the handshake has delivered it, within 40
  ``clk`` cycles after ``hresetn`` rises. STATUS and the counters read 0 until the first snapshot
  after the reset has arrived (section 8.6).
- The ``clk`` ports go on working, and no core state is lost.

7.4 Scan
--------

In operation ``scan_en`` must be 0, ``scan_in`` is ignored and ``scan_out`` is undefined. Scan shift
is described in the Integration Notes, section 6.

8 AHB-Lite and registers
========================

8.1 Ports
---------

The AHB-Lite slave runs on ``hclk``. HBURST, HPROT and HMASTLOCK are not connected, because the
slave does not use them. The ports are listed below.

=================  ===  =====  ==============================================
Port               Dir  Width  Meaning
=================  ===  =====  ==============================================
``ahb_hsel``       in   1      slave select
``ahb_haddr``      in   12     byte address
``ahb_htrans``     in   2      transfer type
``ahb_hwrite``     in   1      write when 1
``ahb_hsize``      in   3      transfer size, only 0b010 (word) is accepted
``ahb_hwdata``     in   32     write data
``ahb_hready``     in   1      the previous transfer on the bus has completed
``ahb_hreadyout``  out  1      the slave completes the data phase
``ahb_hresp``      out  1      0 OKAY, 1 ERROR
``ahb_hrdata``     out  32     read data
=================  ===  =====  ==============================================

8.2 Transfers
-------------

An address phase is taken at an ``hclk`` edge at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers complete with OKAY and no wait
state. The responses are:

- A read of a mapped register completes in its first data-phase cycle with OKAY.
- A write completes in its first data-phase cycle with OKAY, except a write to CTRL in the two
  cases below.
- A write to CTRL while the previous CTRL handshake is still open holds ``ahb_hreadyout`` low, with
  OKAY, until the handshake can take it, which takes at most 16 ``hclk`` cycles.
- A write to CTRL while either side of the crossing is in reset or settling after one completes with
  OKAY after at most one wait state. CTRL takes the new value at once, and the resend that follows
  the reset carries it to the core. The bus is never held for the length of a core reset.
- An offset that is not mapped (every offset from 0x020 and every offset whose bits [1:0] are not 0)
  and every ``ahb_hsize`` other than word give an ERROR response. In its first cycle
  ``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in its second both are high. An ERROR write
  changes nothing.
- A write to a read-only register is ignored and completes with OKAY.
- ``ahb_hrdata`` is 0 in a data phase that is not a read of a mapped register.

8.3 Register map
----------------

The registers are 32 bits wide. Their map and reset values are given below. STATUS and the counters
are copies taken from the core, and reset here means ``hresetn``.

======  ===========  ======  ===========  ======================================
Offset  Name         Access  Reset        Content
======  ===========  ======  ===========  ======================================
0x000   ID           RO      0x5444_5101  constant
0x004   CTRL         RW      0x0000_0000  control (section 8.4)
0x008   STATUS       RO      0x0000_0000  store and dispatch state (section 8.5)
0x00C   TOKENS       RO      0x0000_0000  tokens taken at dispatch
0x010   BLOCKS       RO      0x0000_0000  blocks taken at dispatch
0x014   DESCRIPTORS  RO      0x0000_0000  descriptors transferred
0x018   RELEASES     RO      0x0000_0000  tokens released
0x01C   COMBINED     RO      0x0000_0000  blocks sent on ``comb_out``
======  ===========  ======  ===========  ======================================

8.4 CTRL
--------

CTRL has one field, given below. Bits [31:1] read 0 and ignore writes.

====  =============  =====  =======================================================
Bits  Field          Reset  Meaning
====  =============  =====  =======================================================
[0]   dispatch_hold  0      when 1, no new token's first beat is taken, and a token
                            already begun completes
====  =============  =====  =======================================================

A read of CTRL returns the value last written. The core uses a written value for every first beat
that it takes more than 8 ``clk`` cycles after the last ``hclk`` edge of the write's data phase. A
first beat taken earlier may see the old or the new value.

8.5 STATUS
----------

STATUS holds the fields below. Unlisted bits read 0. Once the first snapshot after reset has arrived
an idle, empty design reads 0x0000_0006.

=======  =============  ====================================================
Bits     Field          Meaning
=======  =============  ====================================================
[0]      store_high     more than 384 slots were stored one cycle earlier
[1]      store_empty    no slot is stored
[2]      dispatch_idle  the next dispatch beat would be a token's first beat
[8:4]    pending        tokens pending, 0 to 16
[25:16]  stored_slots   slots stored, 0 to 512
=======  =============  ====================================================

8.6 Counters
------------

The five counters are 32 bits wide, count on ``clk``, wrap from 0xFFFF_FFFF to 0 and are cleared
only by ``rst_n``. The event that each counts is given below.

===========  ====================================================
Register     Counts one at
===========  ====================================================
TOKENS       each transfer of a token's first beat on ``disp``
BLOCKS       each transfer of a beat 1 on ``disp``
DESCRIPTORS  each transfer on ``desc``
RELEASES     each release acted on (section 5.3)
COMBINED     each transfer on ``comb_out`` with ``comb_out_last``
===========  ====================================================

A read of STATUS or of a counter returns values that the core held at most 12 ``hclk`` cycles before
the read's address phase, while neither side is in reset or recovering from it. Recovery ends when
the first snapshot after the reset has arrived, within 16 ``hclk`` cycles after ``rst_n`` rises and
12 after ``hresetn`` rises. A testbench that compares them waits 16 ``hclk`` cycles after the core
has become quiet.

9 Where requests meet
=====================

Requests that meet on one address or resource have the outcomes given below. Where an order is
called free, the design may take either one first and the result at the ports is the same apart from
timing.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| Two egress reads on one bank in    | One waits a cycle. Port 0 wins the first such conflict after   |
| one cycle                          | reset, and the priority alternates each time one of two        |
|                                    | conflicting reads is served. Data and the beat order of each   |
|                                    | port are unchanged, and the order between the ports is free.   |
+------------------------------------+----------------------------------------------------------------+
| Store write and egress read on one | The write wins and the read waits a cycle. Data is unchanged.  |
| bank, rev A                        |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Store write and egress read on one | While more than 384 slots are stored the read wins and the     |
| bank, rev B                        | write waits, unless the slice's write queue is full, in which  |
|                                    | case the write wins. Dispatch is held for one beat for each    |
|                                    | cycle in which the write loses its bank, and a word can wait   |
|                                    | for as long as reads keep its bank busy. At 384 slots or fewer |
|                                    | the write wins as in rev A. Data is unchanged.                 |
+------------------------------------+----------------------------------------------------------------+
| Write and read of the same slot    | Cannot happen when the NI keeps the rules of section 5.3,      |
|                                    | because a slot is read only between its token's descriptor and |
|                                    | its release. Otherwise the read returns undefined data.        |
+------------------------------------+----------------------------------------------------------------+
| Scale store: a new block's scale   | The read is issued a cycle later. Data is unchanged.           |
| and a read of a block of the same  |                                                                |
| owner slice in one cycle           |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Scale store: reads on both ports   | Port 1 is issued a cycle later. Data is unchanged.             |
| of blocks of the same owner slice  |                                                                |
| in one cycle                       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Both ports read the same token     | Allowed. Each port returns its request in full, and the order  |
|                                    | between them is free.                                          |
+------------------------------------+----------------------------------------------------------------+
| Release while the other port still | The NI must not present a release before the token's other     |
| reads the token                    | requests are accepted (section 5.3). Given that, the slots are |
|                                    | freed only after every request accepted up to and including    |
|                                    | the release's cycle has returned its last beat, on both ports. |
+------------------------------------+----------------------------------------------------------------+
| Release requests on both ports in  | Each counts the other as accepted before it, and each is acted |
| one cycle                          | on once both requests and all earlier ones have returned their |
|                                    | last beats. The order in which the two tokens are marked is    |
|                                    | free.                                                          |
+------------------------------------+----------------------------------------------------------------+
| CTRL write while the core takes a  | A first beat more than 8 ``clk`` cycles after the write's data |
| first beat                         | phase sees the new value. Within that window the order is      |
|                                    | free.                                                          |
+------------------------------------+----------------------------------------------------------------+
| CTRL write while the previous CTRL | The data phase is stretched until the handshake closes, then   |
| handshake is open                  | CTRL takes the new value and a new handshake starts.           |
+------------------------------------+----------------------------------------------------------------+
| CTRL write while the core is in    | The write completes as section 8.2 gives. The core takes the   |
| reset                              | written value in the resend that follows its reset.            |
+------------------------------------+----------------------------------------------------------------+
| ``route_first`` with tokens in     | Has no effect on earlier tokens, whose descriptors all leave   |
| flight                             | before the first descriptor of this token. The counters are    |
|                                    | cleared before the ranks of this token are read.               |
+------------------------------------+----------------------------------------------------------------+
| Rank counter at 65,535             | The next token on that rank reads 65,535 and the counter wraps |
|                                    | to 0.                                                          |
+------------------------------------+----------------------------------------------------------------+
| Token tag at 127                   | The next token gets tag 0. The tag is unique among stored      |
|                                    | tokens because at most 128 are stored.                         |
+------------------------------------+----------------------------------------------------------------+
| Event counter at 0xFFFF_FFFF       | The next event wraps it to 0.                                  |
+------------------------------------+----------------------------------------------------------------+
| Full store (512 slots stored)      | A beat 0 waits until a slot is freed. Beat 1 of a block        |
|                                    | already begun is still taken.                                  |
+------------------------------------+----------------------------------------------------------------+
| 128 tokens stored                  | A token's first beat waits until a token's slots are freed.    |
+------------------------------------+----------------------------------------------------------------+
| Sixteen tokens pending             | A token's first beat waits until a pending token's last        |
|                                    | descriptor has been transferred.                               |
+------------------------------------+----------------------------------------------------------------+
| ``desc_ready`` low                 | Descriptors wait, ``route_ready`` stays low once the routing   |
|                                    | buffer holds a beat, and first beats wait once sixteen tokens  |
|                                    | are pending.                                                   |
+------------------------------------+----------------------------------------------------------------+
| ``comb_out_ready`` low             | Combine results wait, and ``comb_in_ready`` falls once three   |
|                                    | blocks are owed.                                               |
+------------------------------------+----------------------------------------------------------------+
| ``disp_last`` on beat 0,           | Ignored.                                                       |
| ``comb_in_last`` on a first beat   |                                                                |
+------------------------------------+----------------------------------------------------------------+

10 Pin order
============

10.1 South edge
---------------

The south edge is divided into eight sections, one under each slice, numbered 0 at the west end to 7
at the east end. Section s lies under slice s (``u_slice0`` for section 0, and so on) and reaches to
the middle of the channels on either side, or to the die edge for sections 0 and 7. Within a section
the pins run from west to east in the groups below, and within a group in ascending bit order.
Sections 2 to 5 add their share of the shared pins (section 10.2) east of their lane bits. The pins
lie on M5 and M7.

=====  =================  ====================================  ==================
Order  Group              Bits in section s                     Pins
=====  =================  ====================================  ==================
1      ``disp_data``      [128s+127:128s], elements 8s to 8s+7  128
2      ``egr0_data``      [64s+63:64s], bytes 8s to 8s+7        64
3      ``egr1_data``      [64s+63:64s], bytes 8s to 8s+7        64
4      ``comb_in_data``   [64s+63:64s], bytes 8s to 8s+7        64
5      ``comb_out_data``  [128s+127:128s], elements 8s to 8s+7  128
6      shared pins        sections 2 to 5 only                  132, 132, 132, 130
=====  =================  ====================================  ==================

10.2 Shared pins
----------------

The 526 shared pins are numbered n = 0 to 525 in the order below, each bus in ascending bit order.
Pin n lies in section 2 + n / 132 (integer division), so sections 2, 3 and 4 take 132 pins each and
section 5 takes 130.

==========  ============================================================
n           Pins
==========  ============================================================
0 to 2      ``disp_valid``, ``disp_ready``, ``disp_last``
3 to 5      ``route_valid``, ``route_ready``, ``route_first``
6 to 21     ``route_token[0]`` to ``[15]``
22 to 85    ``route_expert[0]`` to ``[63]``
86 to 213   ``route_weight[0]`` to ``[127]``
214 to 216  ``desc_valid``, ``desc_ready``, ``desc_last``
217 to 232  ``desc_token[0]`` to ``[15]``
233 to 237  ``desc_rank[0]`` to ``[4]``
238 to 253  ``desc_slot[0]`` to ``[15]``
254 to 262  ``desc_base[0]`` to ``[8]``
263 to 268  ``desc_count[0]`` to ``[5]``
269 to 275  ``desc_tag[0]`` to ``[6]``
276 to 283  ``desc_experts[0]`` to ``[7]``
284 to 411  ``desc_weight[0]`` to ``[127]``
412 to 414  ``egr0_req_valid``, ``egr0_req_ready``, ``egr0_req_release``
415 to 423  ``egr0_req_slot[0]`` to ``[8]``
424 to 429  ``egr0_req_count[0]`` to ``[5]``
430 to 447  the same for ``egr1_req_``
448 to 450  ``egr0_valid``, ``egr0_ready``, ``egr0_last``
451 to 458  ``egr0_scale[0]`` to ``[7]``
459 to 471  ``egr0_tag[0]`` to ``[12]``
472 to 495  the same for ``egr1_``
496 to 498  ``comb_in_valid``, ``comb_in_ready``, ``comb_in_last``
499 to 506  ``comb_in_scale[0]`` to ``[7]``
507 to 522  ``comb_in_weight[0]`` to ``[15]``
523 to 525  ``comb_out_valid``, ``comb_out_ready``, ``comb_out_last``
==========  ============================================================

10.3 West edge
--------------

The 101 west-edge pins lie near its south end on M4 and M6, from south to north in the order below,
each bus in ascending bit order.

=====  ===========================================================
Order  Pins
=====  ===========================================================
1      ``clk``, ``rst_n``, ``scan_en``
2      ``scan_in[0]`` to ``[4]``, ``scan_out[0]`` to ``[4]``
3      ``hclk``, ``hresetn``
4      ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[0]`` to ``[1]``,
       ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``
5      ``ahb_haddr[0]`` to ``[11]``
6      ``ahb_hwdata[0]`` to ``[31]``
7      ``ahb_hreadyout``, ``ahb_hresp``
8      ``ahb_hrdata[0]`` to ``[31]``
=====  ===========================================================
