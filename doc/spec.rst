=========================
sumbing-tdq Specification
=========================

1 Design
========

sumbing-tdq is the MoE token dispatch quantizer and combine engine of one scale-up port group, built
in ASAP7 for a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C). Dispatch takes BF16 tokens
on a 1024-bit stream, gives every 128-element block a power-of-two UE8M0 scale from its largest
exponent and rounds its elements to E4M3 with saturation. The blocks are held in a packet store of
512 block slots, which the network interface (NI) reads once per destination rank over two 512-bit
egress ports. For every token the top takes a receive slot in each destination rank by prefix sum
over the routing table and emits one descriptor per rank. Combine takes returned FP8 blocks with
their scale and gate weight on a 536-bit stream, accumulates them in FP32 and emits BF16 on a
1024-bit stream. The registers sit on AHB-Lite on the fabric clock. The die carries four of these
engines.

1.1 Levels
----------

The design has two levels. Eight identical slices (``tdq_slice``), hardened once and placed as
``u_slice0`` to ``u_slice7`` without parameter overrides, each own eight of the 64 lanes. A slice
holds its lanes of every stored block in four 256x64 banks, one eighth of the scales in a 64x21
macro, and the combine datapath of its lanes. The top (``sumbing_tdq``) holds the port registers,
the exponent reduction, the store controller, the prefix sum and descriptors, the egress and combine
distribution and the AHB-Lite registers. The units of each level are listed below.

=====  ====================  =============================================================
Level  Unit                  Function
=====  ====================  =============================================================
top    ``tdq_reset_ctrl``    rst_n synchronizer, port enable, core and slice reset
                             registers
top    ``tdq_ahb_regs``      AHB-Lite slave, registers, clock crossings
                             (``tdq_cdc_handshake``)
top    ``tdq_dispatch``      dispatch port, slot allocation, token tags, beats to the
                             slices, disp_ready
top    ``tdq_exp_reduce``    eight-way exponent maximum and block scale
top    ``tdq_store_ctrl``    ring, token table, release tracking, store_high, egress
                             requests, read issue with credits and scale scheduling,
                             command broadcast
top    ``tdq_token_queue``   pending tokens and their commit counts
top    ``tdq_descriptor``    routing port and buffer, rank prefix sum, descriptor port
top    ``tdq_egress_out``    two-entry output stage of each egress port
                             (``tdq_output_stage``), returned request ends
top    ``tdq_combine_dist``  combine input port, output reservation, slice distribution,
                             combine output stage
slice  ``tdq_quantizer``     beat-0 hold, exponent maximum, scale wait, E4M3 rounding,
                             words to the store
slice  ``tdq_store``         write queue, command queues, four banks, bank arbiter, credit
                             FIFOs, scale store
slice  ``tdq_combine``       products, FP32 accumulation, BF16 rounding, output buffer
=====  ====================  =============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``tdq_sram_256x64``,
``tdq_sram_64x21``, ``tdq_clock_gate`` and ``tdq_sync``. The bank arbiter of the store is a separate
module (``tdq_bank_arbiter``) and holds the write and read grant expression in one place, because
the ECO changes that expression.

The slices run in lock-step. They receive the same control in the same cycle, make the same bank
decisions and raise their control outputs in the same cycle. The top reads all eight ``exp_max``
values but takes ``exp_valid``, ``commit``, the push pulses, ``hold`` and ``comb_push`` from
``u_slice3`` alone, which stands nearest the middle of the strip.

1.2 Names and parameters
------------------------

The fixed names are given below. Constraints, sign-off configurations and the layout scripts use
them unchanged.

============  ============================================================
Item          Name or value
============  ============================================================
Top level     ``sumbing_tdq``
Slice level   ``tdq_slice``, instances ``u_slice0`` to ``u_slice7``
Core clock    ``clk``, 1.000 ns
Core reset    ``rst_n``, asynchronous, active low
Fabric clock  ``hclk``, 2.500 ns, asynchronous to ``clk``
Fabric reset  ``hresetn``, active low, released on ``hclk``
Modes         ``func``, and ``shift`` with ``clk`` and ``hclk`` at 10.0 ns
              and ``scan_en`` = 1
Revisions     rev A (a write wins its bank), rev B (a read wins while the
              store is high)
============  ============================================================

The package ``tdq_pkg`` holds the sizes below, and the units take them from there.

=====================  =====  =============================================================
Parameter              Value  Meaning
=====================  =====  =============================================================
``SLICES``             8      slices, eight lanes each
``LANES``              64     elements in a beat
``SLOTS``              512    block slots of the store (``SLOT_BITS`` = 9)
``TOKEN_TAG_BITS``     7      token tag (section 4.3)
``BLOCK_INDEX_BITS``   6      block index in a token
``TAG_BITS``           13     {token tag, block index}
``ENTRY_BITS``         21     scale entry {tag, scale}
``STORE_HIGH_SLOTS``   384    store_high is set above this number of stored slots
``MAX_STORED_TOKENS``  128    tokens in the store at once
``PENDING_TOKENS``     16     tokens between their first beat and their last descriptor
                              (section 7)
``EGR_FIFO_DEPTH``     8      credit FIFO entries and credits per egress port (section 5.2)
``CMD_QUEUE_DEPTH``    8      read commands per port in a slice
``WQ_DEPTH``           4      write queue entries (section 6.3)
``HOLD_LEVEL``         1      write queue level that raises hold in rev A
``COMBINE_ADDERS``     8      FP32 adders per slice, 4 or 8 (section 8.1)
``COMBINE_OUT_BEATS``  4      slice output buffer in beats (section 8.2)
=====================  =====  =============================================================

1.3 Slice interface
-------------------

Every slice input is registered next to its pin inside the unit that uses it, and every output comes
from a register. The partner of each slice pin in the top is a register in the strip below the
slice. The egress data and entry outputs and ``comb_out_data`` are the exception, as they come from
FIFO registers through the read multiplexer. The slice ports are listed below.

============================================  =======  =======  ==============================================
Port                                          Dir      Width    Meaning
============================================  =======  =======  ==============================================
``clk``                                       in       1        core clock
``rst_n``                                     in       1        synchronous reset, from the top's slice reset
                                                                register
``scan_en``                                   in       1        scan shift enable
``scan_in``, ``scan_out``                     in, out  4        scan chains 0 to 3
``slice_id``                                  in       3        tied in the top to 0 to 7, selects the scale
                                                                ownership
``disp_valid``                                in       1        a dispatch beat for this slice
``disp_beat``                                 in       1        beat 0 or 1 of the block
``disp_slot``                                 in       9        slot of the block
``disp_tag``                                  in       13       {token tag, block index}
``disp_data``                                 in       128      BF16 elements 8s to 8s+7 of the beat
``exp_valid``                                 out      1        one cycle per block, after its beat 1
``exp_max``                                   out      8        largest biased exponent of the block's 16
                                                                elements of this slice (section 2.1)
``scale_valid``                               in       1        the scale of the oldest block waiting for one
``scale_value``                               in       8        UE8M0 scale
``commit``                                    out      1        set at the edge that writes a block's word 1,
                                                                blocks in order
``cmd0_valid``, ``cmd0_slot``, ``cmd0_beat``  in       1, 9, 1  read command of port 0 (``cmd1_`` alike)
``cmd_store_high``                            in       1        store_high, with the latency of the commands
``egr0_push``                                 out      1        set at the edge that writes a beat into port
                                                                0's credit FIFO (``egr1_`` alike)
``egr0_pop``                                  in       1        pops port 0's FIFO head, which advances at the
                                                                edge that samples it
``egr0_data``                                 out      64       FIFO head data
``egr0_entry``                                out      21       FIFO head scale entry, zero unless this slice
                                                                owns the block
``hold``                                      out      1        registered, in rev B set after a cycle in
                                                                which a write lost its bank, in rev A while
                                                                the write queue level is at least
                                                                ``HOLD_LEVEL``
``comb_valid``                                in       1        a combine beat
``comb_beat``                                 in       1        0 for elements 0 to 63, 1 for 64 to 127
``comb_last``                                 in       1        second beat of the block's last contribution
``comb_data``                                 in       64       E4M3 elements 8s to 8s+7 of the beat
``comb_scale``, ``comb_weight``               in       8, 16    UE8M0 scale and BF16 gate weight of the beat
``comb_push``                                 out      1        set at the edge that writes a BF16 beat into
                                                                the output buffer
``comb_pop``                                  in       1        pops the output buffer head, which advances at
                                                                the edge that samples it
``comb_out_data``                             out      128      output buffer head, BF16 elements 8s to 8s+7
============================================  =======  =======  ==============================================

2 Number formats
================

These rules are bit-exact. The reference model, the units and the testbench follow them, and no
other document repeats them.

2.1 Dispatch quantization
-------------------------

A block has 128 elements, beat 0 holding elements 0 to 63 and beat 1 elements 64 to 127. Each BF16
element has a sign s, an 8-bit biased exponent e and a 7-bit mantissa m. The steps are:

1. A subnormal input (e = 0, m not 0) is flushed to zero with its sign before anything else.
   Infinity (e = 255, m = 0) and NaN (e = 255, m not 0) take part in the next step with e = 255.
2. max_exp is the largest e over the 128 elements.
3. The scale byte (UE8M0) is max_exp - 8, clamped at 0. The upper limit of 254 is not reached, since
   max_exp - 8 is at most 247. The scale value is 2^(scale - 127).
4. Each element becomes q = E4M3(x / 2^(scale - 127)), rounded to nearest even from the exact
   quotient. E4M3 has bias 7, normal exponent fields 1 to 15, subnormals m/8 x 2^-6 with exponent
   field 0, and the largest normal 448 (1.75 x 2^8). Every finite magnitude above 448, including one
   that rounds above 448, saturates to 448 (0x7E with the sign). A value that rounds to zero gives a
   zero with its sign (0x80 when negative). A NaN input gives 0x7F with its sign (0x7F or 0xFF), and
   an infinite input gives 448 with its sign (0x7E or 0xFE).
5. Word w of a block in slice s holds the eight E4M3 bytes of elements 8s to 8s+7 of beat w, element
   8s+i at bits [8i+7:8i].

2.2 Combine arithmetic
----------------------

Each element f (E4M3) of a combine beat is taken with the beat's scale c (UE8M0) and gate weight g
(BF16). Each beat uses its own scale and weight. The NI keeps them equal for the two beats of a
contribution, but the design does not rely on it. The steps are:

1. A subnormal weight is flushed to zero with its sign first.
2. The product p = f x 2^(c - 127) x g is formed exactly and then taken as FP32. A product beyond
   the FP32 normal range overflows to infinity, and one below the smallest normal is flushed to zero
   with its sign. In between it is exact, because f and g have at most 4 and 8 significant bits.
3. p is NaN when f or g is NaN, when c is 0xFF, or when g is infinite and f is zero. An infinite g
   with a non-zero f gives infinity with the product's sign.
4. Accumulation runs per element and block in arrival order. The first contribution loads the
   accumulator with p. Each later one computes acc = RNE_FP32(acc + p), and a subnormal sum is
   flushed to zero with its sign. Operands are never subnormal. Infinity minus infinity is NaN,
   x + (-x) is +0, and (-0) + (-0) is -0.
5. The output is the FP32 accumulator rounded to nearest even to BF16 (8 significant bits). Overflow
   in this rounding gives infinity, a result in the BF16 subnormal range gives zero with its sign,
   and every NaN becomes 0x7FC0.

3 Dispatch
==========

3.1 Operation
-------------

Each beat is taken into the port registers of the strip and sent to the slices with its beat number,
slot and tag. A slot is allocated from the ring at each block's beat 0, and a token's first beat
gives it the next token tag (section 4.3). A slice keeps the eight BF16 elements of beat 0 until
beat 1 arrives and then sends the largest biased exponent of its 16 elements. The top takes the
maximum over the eight slices, forms the scale and returns it to every slice. Blocks are answered in
order, and each slice keeps the data of up to four blocks while their scales are on the way. The
slice then quantizes, writes word 0 and word 1 through its write queue and pulses ``commit`` when
word 1 is written. The owning slice writes the scale entry at the edge after it samples
``scale_valid``.

Nothing on the dispatch path inside the slices can stall. The exponent round trip has a fixed
latency, so the only flow control is ``disp_ready`` at the port.

3.2 Store latency
-----------------

A block's data and scale must be in the store at most 14 cycles after its last beat enters. This is
observed at the ports as ``store_latency_cycles``, the number of clock edges from the edge that
takes beat 1 of a one-block token to the edge that transfers the token's first descriptor, with the
routing beat already waiting, ``desc_ready`` high and no other traffic. A descriptor leaves only
after the block has committed, so data and scale are in the store no later than the figure says.
The bound is 14 edges. The pipeline is given below, counted from edge 0 at which the port registers
take beat 1.

====  ======================================================================  ========================
Edge  Event                                                                   Place
====  ======================================================================  ========================
0     port register takes beat 1                                              top
1     slice input register                                                    slice
2     exponent maximum of the slice's 16 elements (``exp_max``)               slice
3     capture of the eight exponents                                          top, middle of the strip
4     eight-way maximum and scale register                                    top
5     scale register (``scale_valid``), beat 0 read from the block queue      slice
6     align to the scale, scale entry written by the owner                    slice
7     word register: round, saturate and pack word 0                          slice
8     word 0 written to its bank through the empty write queue                slice
9     word 1 written, ``commit`` register set                                 slice
10    take register set from ``commit`` directly                              top
11    routing beat moved from the buffer into the descriptor engine           top
12    first descriptor register (``desc_valid``)                              top
13    first descriptor transferred                                            port
====  ======================================================================  ========================

The pipeline takes 13 edges, one under the bound, and ``+test=latency`` measures 13. Word 0 is
written in the cycle in which it reaches the write queue, because an empty queue passes a word that
wins its bank straight to the bank (section 6.1).

Every step ends in a register, so layout can lengthen only the paths within a cycle and not the
count. The one exception is at edge 10. The ``commit`` output of ``u_slice3`` feeds the take
register of the descriptor engine (section 7) through a few gates of the token queue, beside its own
capture register, so a token's last commit is counted a cycle before its capture. This saves one
edge. It is allowed because slice 3 stands next to the middle of the strip, where that logic is
placed, and the path must fit the strip's share of a slice output (section 14.4). Commits on
consecutive cycles use the captured count instead.

3.3 Flow control
----------------

``disp_ready`` is a register. It is low in any cycle in which the next beat would break one of the
rules below, and it can stay low for one cycle after the cause has gone.

- The port enable is low (section 10.2).
- The next beat is a token's first beat, and CTRL.dispatch_hold is set, CTRL has not reached the
  core since the core's reset (``ctrl_loaded`` is low), 16 tokens are pending (section 7), or 128
  tokens are stored.
- The next beat is a beat 0 and all 512 slots are stored.
- Rev B only, the top's copy of ``hold`` from ``u_slice3`` is set (section 6.3).

The later beats of a token are not held by CTRL, the pending-token queue or the token limit. They
can be held only for a free slot or by the rev-B hold. The ``ctrl_loaded`` rule keeps a
dispatch_hold that software set from being lost when the core alone is reset.

3.4 Throughput
--------------

Dispatch sustains one block every two cycles, that is one beat a cycle, for tokens bound for two
ranks, whatever their size. ``+test=workload`` measures ``dispatch_cycles_per_block`` as 2.000, the
worst of six token sizes from 1 to 64 blocks (section 15.3). In that workload every block is read
once on each egress port, so each port must also run at one beat a cycle. A port starts its next
request without a gap (section 5.1), and its credit FIFO covers the loop at that rate (section
5.2). The write stream and the two read streams each move on by one bank a cycle. Once a conflict
has shifted one stream by a cycle they use different banks and stay apart, and the scale macro
accesses settle in the same way. The 512 slots absorb what is left.

One-block tokens arrive one every two cycles, and every loop that runs once per token must keep
that rate. The descriptor engine emits the two descriptors of a token in two cycles and moves the
next routing beat in at the edge that loads the last of them (section 7). Two other loops run at
exactly that rate. Each egress request port takes one request every two cycles, because its ready
is low in the cycle after every accepted request (section 5.1), and the ring tail frees one token
every second cycle (section 4.2). The pending-token queue and the release entries are sized for the
rate (sections 7 and 5.1).

4 Store
=======

4.1 Organization
----------------

The store has 512 block slots. Slot b occupies one row in two banks of each slice, and its scale
entry lives in one slice. The mapping is given below.

========================  ==========================================================
Item                      Location or format
========================  ==========================================================
Word of beat k of slot b  bank {b[0], k}, row b[8:1], in every slice
Scale entry of slot b     slice b[2:0], scale macro row b[8:3]
Scale entry               {token tag[6:0], block index[5:0], scale[7:0]}
Word in slice s           E4M3 elements 8s to 8s+7 of the beat, element 8s+i at bits
                          [8i+7:8i]
========================  ==========================================================

Consecutive beats of a stream therefore visit banks 0, 1, 2 and 3 in turn when an even slot is
followed by an odd one. The SRAMs have no write mask, so whole words are always written.

4.2 Slot protocol
-----------------

The store controller allocates slots in order from a ring at each block's beat 0. It keeps a token
table of 128 entries, indexed by token tag, with each token's block count and a released flag. A
token enters the pending-token queue at its first beat with its base slot, block count, tag and
committed count, and leaves it when its last descriptor is loaded (section 7). Commits arrive in
block order. A token's routing beat moves into the descriptor engine only when all its blocks have
committed, so no descriptor names a slot before its data and scale are written.

The NI marks the last request that it issues for a token with ``release``. The release is acted on,
one release a cycle, port 0 first, once its last beat, and the last beat of every request accepted
before it or in the same cycle on either port, have been transferred at the egress ports. The
controller counts accepted requests and returned last beats per port for this. The token named by
the tag of the release request's beats is then marked released. The ring tail advances over released
tokens in allocation order, one token every second cycle at most, and the slots that it passes
become free. A released token that is younger than an unreleased one keeps its slots until the older
one is released.

The NI must assert ``release`` only on a token's last request, and only after every other request of
that token has been accepted on either port. A request accepted on the other port in the same cycle
as the release counts as accepted before it. Without this rule a request that was issued earlier but
accepted later could read slots that the release has already freed. Every stored token must be
released in the end, or the store fills and dispatch stops.

``store_high`` is a register that is set while more than 384 slots are stored. It is a status bit,
and it goes to every slice as a bit of the command word with the latency of the commands.

4.3 Token tags and the token limit
----------------------------------

The token tag is a 7-bit count of the tokens taken at dispatch. It advances at each token's first
beat and wraps at 128. A token counts as stored from its first beat until the ring tail has passed
it, and dispatch holds a first beat while 128 tokens are stored, so a tag names only one stored
token. The tag is carried in the descriptor, written into the scale entries of the token with the
block's index, and returned with every egress beat.

5 Egress
========

5.1 Requests and issue
----------------------

A request names a base slot, a block count less one and the release flag. It becomes 2 x (count + 1)
beat reads, read i being slot base + i/2 (mod 512) and beat i mod 2. Each port holds two requests,
one being issued and one waiting, so that the next request follows without a gap. Each port also
tracks up to eight release requests that have not yet been acted on (section 4.2). Its
``egr_req_ready`` register is low while the waiting entry is occupied, which includes the cycle
after every accepted request, or while all eight release entries are in use. The store controller
issues at most one read a cycle for each port, and only with a credit, and broadcasts the commands
with ``store_high`` to all eight slices from registers of equal latency.

A release entry is held from the acceptance of its request until the release is acted on, about 13
edges for a one-block token. An NI that puts every release on one port, as the second request of
each token, needs a new entry every two cycles at the rate of section 3.4, so eight entries keep
that port from waiting.

In a slice a command enters its port's command queue. A read that loses its bank stays at the head
and tries again in the next cycle. Read data leaves the bank through the port's 4:1 multiplexer and
is written into the port's credit FIFO at the slice's south edge at the end of the read cycle.

5.2 Credits and FIFO depth
--------------------------

The top holds ``EGR_FIFO_DEPTH`` credits for each port. A credit is taken when a read command is
issued and returned when the FIFO entry that the read fills has been popped. To sustain one beat a
cycle the depth must cover the whole loop from the issue of a command to the reuse of its credit.
Every register on the loop is counted below, from the edge that loads the top's command register.

====  ========================================================  ==========
Edge  Register                                                  Place
====  ========================================================  ==========
0     command register, credit taken                            top
1     command input register                                    slice
2     command queue head register                               slice
3     bank read (SRAM clock), read stage register               slice
4     FIFO entry written, push register (``egr0_push``)         slice
5     push captured                                             top
6     pop register (``egr0_pop``)                               top
7     FIFO head advanced, output stage loaded, credit returned  slice, top
8     next command on the returned credit                       top
====  ========================================================  ==========

The loop is eight cycles long, so eight entries sustain one beat a cycle. A command always passes
the head register of its command queue, which an empty queue loads straight from the input register.
The FIFO entry and the push register are loaded at the same edge. The owner's scale read starts from
the command input register, not from the queue, so the scale entry is queued ahead of its beats.
Each further register on the loop would cost one more entry.

A read that loses its bank slips by a cycle, and the reads behind it on that port slip with it. The
port loses that cycle whatever the depth, because it reads at most one beat a cycle, and the loop is
back to eight cycles once the top has waited one cycle for the late credit. While ``egr_ready`` is
low the FIFO fills and issue stops with eight beats outstanding. The command queue cannot overflow,
because it never holds more commands than its port has credits out.

5.3 Scale macro scheduling
--------------------------

The scale macro of a slice has one port. The owning slice writes it at the edge after it samples
``scale_valid`` and reads it at the edge after it samples a beat-0 command. Both are sent from top
registers with the same latency, so the top sees a collision in the cycle in which it would send
them and resolves it there:

- A beat-0 command for slot b is not issued in a cycle in which the scale of a new block whose slot
  has the same b[2:0] is sent. The command goes out in a later cycle.
- Port 1 does not issue a beat-0 command whose b[2:0] equals that of port 0's beat-0 command in the
  same cycle.

Each slice asserts that its scale macro never sees two accesses in one cycle. Every slice keeps a
scale queue for each port and pushes one entry for each beat-0 command, the owner the entry it has
read and the other slices zero, so that all slices keep the same queue state. The head is written
into the credit FIFO with both beats of its block and popped with beat 1, and the top ORs the eight
entry outputs. The queue has five entries, because a port with eight credits out can hold one block
whose beat 0 has already been popped, three blocks with both beats in flight and one with beat 0
alone.

5.4 Output stage
----------------

The top holds two entries for each port, loaded at the edge at which the slices advance their FIFO
heads. The state of the stage is registered, so ``egr_ready`` fans out to only a few flops.
``egr_scale`` and ``egr_tag`` come from the scale entry, and ``egr_last`` marks the last beat of a
request. On an idle port without contention ``egr_valid`` of a request's first beat rises at the
ninth edge after the edge that accepts the request.

6 Bank arbitration
==================

6.1 Rev A
---------

Each bank has one port. In a cycle a slice has at most three candidates for its banks: the head of
the write queue, or the word that reaches it while it is empty, and the heads of the two command
queues. Reads on different banks proceed together. Two reads on one bank are served by alternate
priority. A toggle, cleared by reset so that port 0 wins the first conflict, flips each time one of
two conflicting reads is served, so a read that lost to the write keeps its turn. In rev A a write
always wins against a read, and the read tries again in the next cycle.

A word that reaches an empty write queue is offered to its bank in its arrival cycle. When it wins,
it is written in that cycle and never stored. Otherwise it is stored, and words leave the queue in
order. In rev A every write wins, so the queue stays empty and ``hold`` stays low.

6.2 Rev B
---------

Rev B changes only the rule between a write and a read. While ``cmd_store_high`` is set a read wins
and the write waits in the write queue, unless the queue is full, in which case the write wins. The
full condition is taken from the live level register, not from a registered copy of it. Without
``cmd_store_high`` the write wins as in rev A. The flag reaches the slices as a bit of the command
word at the command's latency, so all slices change the rule in the same cycle and keep making the
same decisions.

Rev A already contains everything that rev B uses outside the grant logic and the input of the
write queue's hold register: the store_high flag and its slice register, the write queue at full
depth, its level counter, the hold register and output and the top's hold register. Synthesis keeps
these registers by its keep-register policy, although rev A does not use some of them. The ECO
therefore changes only the grant expression in ``tdq_bank_arbiter`` and the input of the hold
register in ``tdq_write_queue`` (section 16). A configuration bit in rev A that selects the rev B
rule is not provided, because it would ship rev B inside rev A.

6.3 Write queue and hold loop
-----------------------------

In rev B the write queue sets ``hold`` for one cycle after each cycle in which a write loses its
bank, whether the write is the queue's stored head or the word that reaches the empty queue. The top
keeps ``disp_ready`` low while its copy of ``u_slice3.hold`` is set, so each write that loses its
bank costs dispatch one beat. The gap that this beat leaves in the stream reaches the write queue
about 12 edges after the loss and lets the queue drain the stored word. The loop is given below,
where the write loses its bank in the cycle that follows edge 0.

========  ===============================================  =====
Edge      Event                                            Place
========  ===============================================  =====
0         a write loses its bank                           slice
1         ``hold`` register set                            slice
2         ``hold`` captured                                top
3         ``disp_ready`` register low                      top
4         one beat not taken                               port
about 12  the gap reaches the write queue, which drains    slice
          one word
========  ===============================================  =====

Rev A never stores a word, so its ``hold`` stays low. Rev A's RTL raises ``hold`` while the level
is at least ``HOLD_LEVEL``, a rule that rev B does not use.

Beats taken up to edge 3 and those already in the quantizer keep arriving at up to one word a cycle
for about eleven cycles after the first loss, and writes may keep losing during that time. The
hold loop therefore does not bound the level. Without the full-queue rule a write that keeps losing
stores every word that arrives until the first gap reaches the queue, and the bank arbiter model
shows the queue overflowing. The bound comes from the full-queue rule alone. In a cycle in which the
queue is full its head is written, so ``hold`` stays low, a word can be stored in the same cycle and
the level never exceeds ``WQ_DEPTH`` (4), whatever the delay of the hold loop. The model checks this
at a delay of two edges from port to queue, and it shows that the rule must read the live level.

No bound exists on how long a word waits in rev B. While ``cmd_store_high`` is set and the queue is
not full, the head write loses in every cycle in which a read of either port names its bank. Two
ports that read one-block tokens in even slots one cycle apart keep bank 0 busy in every cycle.
Dispatch is held meanwhile, so once the words in flight have arrived no new words come and the
queue does not fill, and the write waits until the reads move off its bank. This cannot deadlock,
because every request ends and no read waits for a write, but the block commits late. Rev B
therefore has no store latency bound of its own, and the bound of section 3.2 holds only without
contention. A read never loses more than two cycles in a row in either revision.

Each read beat takes the write's bank in at most one cycle, so a one-block read that meets the
write stream holds dispatch for at most two beats, and Interface, section 2, allows one cycle of lag
on top. While words keep arriving, the head loses in at most ``WQ_DEPTH`` cycles in a row before
the queue is full and the write wins, so such a hold lasts at most ``WQ_DEPTH`` cycles and the
cycle of lag. A write that keeps losing once no words arrive, while egress reads keep its bank
busy, holds dispatch for as many cycles. The rev-B bench run checks the first two bounds (section
15.3). The longest hold that its random reads measure is one cycle, and its full-queue case
measures four.

7 Routing and descriptors
=========================

The routing stream carries one beat per token, in token order, with the token's eight expert choices
and gate weights, its token id and ``route_first``. A one-beat routing buffer stands in front of the
descriptor engine. ``route_ready`` is a register that is high while the buffer is empty and the port
enable is high, so the port takes a routing beat as soon as the buffer is free, usually before the
token's blocks are stored. A routing beat that is presented early is taken early and waits in the
buffer.

The buffered beat moves into the engine when its token has all its blocks committed and the engine
is idle, or is loading the last descriptor of its current token in that cycle. The move is decided a
cycle ahead in the take register, from the done flags of the pending-token queue: the head's flag,
or the next token's while the head's last descriptor is loaded. It is then made only if the engine
is free in that cycle. At the move the engine decodes the ranks of the eight choices (expert id bits
[7:3]) into a 32-bit mask and counts the distinct ranks.

The engine then emits one descriptor per rank in the mask, in ascending rank order, one a cycle
while ``desc_ready`` is high. It counts down the ranks still to serve, and the descriptor that it
loads at a count of one is the token's last. A descriptor carries the token id, the rank, the
receive slot, the base slot, the block count less one, the token tag, the mask of the rank's local
experts that were chosen, their gate weights, and ``desc_last`` on the token's last descriptor. An
expert chosen twice takes the weight of its highest choice index. The first descriptor of a token
can follow the last descriptor of the token before it in the next cycle, and the buffer takes the
next routing beat in the cycle after a move, so tokens of one or two ranks leave one every two
cycles. Descriptors of different tokens never interleave and leave in token order.

The receive slot of a descriptor is the value of its rank's counter before this token, and the
counter is then incremented. When ``route_first`` is set the 32 counters are cleared before this
token, so its ranks read 0. The counters are 16 bits wide and wrap. A counter is written at the edge
after the one that loads its descriptor, and the next token's first descriptor can be loaded at that
same edge, so it reads the counters before that write has landed. Every counter read therefore
takes the pending counter write and the pending ``route_first`` clear into account.

A token counts as pending from its first beat until its last descriptor has been transferred. The
head of the pending-token queue leaves it at the load of its last descriptor, and a token's first
beat waits while ``PENDING_TOKENS`` (16) tokens are pending. A one-block token stays pending for
about 15 edges from its first beat to the transfer of its last descriptor, so about eight are
pending at one token every two cycles. ``disp_ready`` reads the count a cycle ahead, which takes
more than eight entries, and the queue's pointers wrap at a power of two, so the queue holds 16.
While descriptors wait for ``desc_ready`` the engine stops, the buffer holds the next routing beat
with ``route_ready`` low, and once 16 tokens are pending the first beat of every new token waits
too.

A buffered beat enters the engine at the earliest at the edge that loads the last descriptor of the
token before it, and a token's ``route_first`` clear acts from its own first descriptor on, so
``route_first`` cannot change a descriptor of an earlier token.

8 Combine
=========

8.1 Datapath and adder count
----------------------------

A contribution is two beats, elements 0 to 63 and then 64 to 127, each with a scale and a gate
weight. The contributions of a block arrive back to back, and the block ends with ``comb_in_last``
on the second beat of its last contribution. The top registers each beat and sends every slice its
eight elements with the scale, weight, beat number and last flag. Each slice forms the products of
section 2.2 and adds them in arrival order to 16 FP32 accumulators, one for each of its elements in
the two beats. The first contribution of a block loads the accumulators. When the block ends they
are rounded to BF16 and written into the slice output buffer as two beats.

``COMBINE_ADDERS`` sets the FP32 adders per slice. With 8 a slice takes one beat a cycle, and each
accumulator is updated every second cycle. The product register, the adder's middle register and the
accumulator are loaded at edges 2, 3 and 4 after the top takes a beat, so the add and the
accumulator write fit the two cycles. With 4 the top would accept a beat at most every second cycle
and each accumulator would be updated every fourth cycle. Values 5 to 7 would run at the rate of 4
with idle adders, so they are not used.

The value is 8, chosen at the first synthesis as the one of the two that brings the whole design
nearer 250,000 placed cells while the accumulation loop meets 1.0 GHz. The counts are given below.
Four adders would take the design further from 250,000, and the outline follows from 8 (section 12).

==============================  ============================
Quantity                        Cells
==============================  ============================
Slice at synthesis              19,729
Top at synthesis, slices boxed  25,192
Whole design at synthesis       about 183,000
Whole design placed             about 207,000 to 217,000
==============================  ============================

8.2 Output reservation
----------------------

The slice output buffer holds ``COMBINE_OUT_BEATS`` (4) beats, which is two blocks, and the top's
output stage two beats, one block. Output space therefore exists for three blocks. The top counts a
block as owed from the edge that takes its last beat until the edge that transfers its second output
beat, and its ``comb_in_ready`` register is low while three blocks are owed. Space is thus reserved
when a block's last beat is accepted, and a block already in the pipeline always finds room in the
buffer. The reservation loop is counted below with ``comb_out_ready`` high.

====  ====================================================
Edge  Event
====  ====================================================
0     last beat taken, block owed
1     slice input register
2     product register
3     adder stage register
4     last accumulator write
5     beat 0 rounded into the output buffer (``comb_push``)
6     beat 1 into the buffer, push of beat 0 captured
7     pop register (``comb_pop``) of beat 0
8     output stage loaded with beat 0
9     beat 0 transferred
10    beat 1 transferred, block no longer owed
11    earliest next beat on the freed space
====  ====================================================

Three blocks of space per loop of 11 cycles let combine take one beat a cycle for blocks of three or
more contributions. Blocks of two contributions are taken at about six beats in seven cycles, and
blocks of one contribution at about one beat every second cycle. This is a known limit of the
four-beat buffer. Full rate for single contributions would need ten output beats per slice, some 768
more flops in every slice, which is not planned because a returned block of a top-8 token normally
has several contributions. Blocks leave ``comb_out`` in the order in which they arrived.

9 Registers
===========

The AHB-Lite slave and its registers run on ``hclk``. Eight 32-bit registers are mapped, for word
access only, and their fields and access rules are given in Interface, section 8. They are
summarized below.

======  ===========  ======  ==============================================================
Offset  Name         Access  Content
======  ===========  ======  ==============================================================
0x000   ID           RO      0x5444_5101
0x004   CTRL         RW      dispatch_hold
0x008   STATUS       RO      store_high, store_empty, dispatch_idle, pending tokens, stored
                             slots
0x00C   TOKENS       RO      tokens taken at dispatch
0x010   BLOCKS       RO      blocks taken at dispatch
0x014   DESCRIPTORS  RO      descriptors sent
0x018   RELEASES     RO      tokens released
0x01C   COMBINED     RO      blocks sent on ``comb_out``
======  ===========  ======  ==============================================================

CTRL crosses to ``clk`` by a toggle request and acknowledge handshake with held data. STATUS and the
counters are sampled on ``clk`` and returned by a second handshake that runs continuously, so a read
returns the latest copy. Each side of a handshake sees the other side's reset through a
synchronizer. A reset of either side closes the handshake on both sides, and after both have left
reset and settled for a few cycles the source sends its held word again (section 10.2).

A CTRL write waits with HREADYOUT low while the previous CTRL handshake is open. It also waits in
the first ``hclk`` cycle in which the hclk side sees a core reset, because the crossing stops being
idle in that cycle and its resend flag, a register, is set only at the end of it (Interface,
section 8.2). While either side is in reset or settling after one, CTRL takes a written value at
once and the resend carries it to the core. The core sets ``ctrl_loaded`` when the first CTRL word
after its own reset arrives, and a token's first beat waits for it (section 3.3). The read data
register is zero in every data phase except that of a read of a mapped register.

10 Clocks, resets, scan and clock gating
========================================

10.1 Clocks
-----------

The two clocks are listed below. ``clk`` enters on the west edge near its south end and runs along
the strip to the clock pin of each slice, where the top's tree is balanced against the slice's own
insertion delay. ``hclk`` serves only the AHB-Lite block and the hclk side of the crossings at the
west end of the strip.

========  ========  =========  =======  ========================  ================================
Clock     func      func       shift    Setup / hold uncertainty  Serves
          1.0 GHz   1.1 GHz
========  ========  =========  =======  ========================  ================================
``clk``   1.000 ns  0.909 ns   10.0 ns  30 / 8 ps                 core, slices, scan chains 0 to 3
``hclk``  2.500 ns  2.2725 ns  10.0 ns  75 / 75 ps                AHB-Lite, scan chain 4
========  ========  =========  =======  ========================  ================================

The two speed grades of section 14.7 differ in the functional periods alone; ``hclk`` runs at 2.5
core periods in both, as the testbench drives it.

The clocks are asynchronous to each other and meet only in the two handshakes of section 9. Every
crossing signal enters a two-flop synchronizer (``tdq_sync``). The held data that it qualifies is
bounded by a maximum delay of one ``clk`` period with no hold check, rather than cut, and ``rst_n``
is bounded the same way into its synchronizer.

10.2 Resets
-----------

Every core register resets synchronously, because the ASAP7 scan flops have no asynchronous reset.
Datapath registers without a valid meaning have no reset, and every valid, state and counter
register has one. No reset clears the SRAMs. The store is empty after reset because the ring and the
token table are.

``rst_n`` is asynchronous. It is synchronized on both edges by a plain two-flop synchronizer, so
every port handshake changes only from ``clk`` registers and never while a neighbour samples it. The
sequence is given below, counted from the edge at which the synchronizer output changes.

====  =====================================================================  ======================================
Edge  Assertion                                                              Release
====  =====================================================================  ======================================
0     synchronizer output low                                                synchronizer output high
1     port enable low, every ready and valid pin low                         core reset register released
2     every core ready and valid register low, core reset register asserted  slice reset registers released
3     slice reset registers asserted, top logic reset                        slice input reset registers released
4     slice input reset registers asserted                                   port enable high
5     slice logic reset                                                      ready and valid registers and pins may
                                                                             rise
====  =====================================================================  ======================================

Every ready and valid pin is its unit's register ANDed with the port enable, so the pins close at
edge 1, one edge before the registers. In that cycle a unit may count a transfer that its port did
not show, which the core reset at the next edge clears. The ports thus close before the logic behind
them is reset and open only after it has left reset, so no port takes a transfer while its logic is
in reset. The synchronizer output changes at the second ``clk`` edge after ``rst_n`` changes, or at
the third when it needs an extra edge to resolve, and the port-level counts follow in Interface,
section 7.2. After the release a token's first beat also waits until the core has taken CTRL again
(section 3.3).

``hresetn`` is deasserted synchronously to ``hclk`` by the fabric. The AHB-Lite block uses it
directly as a synchronous reset, timed as an ``hclk`` input, so a transfer in the first ``hclk``
cycle after it is taken. While it is low the slave drives HREADYOUT high and HRESP OKAY and ignores
transfers. What each reset does alone is given below.

+------------------+------------------------------------------+------------------------------------------+
| Reset            | Clears                                   | Afterwards                               |
+==================+==========================================+==========================================+
| ``rst_n`` alone  | all core state: the ring, token table,   | The hclk side keeps CTRL and resends it, |
|                  | pending tokens, routing buffer,          | and ``disp_ready`` stays low until the   |
|                  | descriptors, egress requests and beats   | core has taken it. The counters and      |
|                  | in flight, combine accumulators and      | STATUS read their reset values once the  |
|                  | buffers, rank counters, token tags,      | snapshot handshake has run again.        |
|                  | event counters and the core copy of CTRL |                                          |
+------------------+------------------------------------------+------------------------------------------+
| ``hresetn``      | CTRL, the AHB-Lite state and the hclk    | CTRL = 0 reaches the core through the    |
| alone            | copy of STATUS and the counters          | handshake and clears dispatch_hold       |
|                  |                                          | there. Reads of STATUS and the counters  |
|                  |                                          | return 0 until the next snapshot         |
|                  |                                          | arrives. Core traffic goes on.           |
+------------------+------------------------------------------+------------------------------------------+
| both             | everything                               | as above, CTRL = 0 in the core once both |
|                  |                                          | sides have left reset                    |
+------------------+------------------------------------------+------------------------------------------+

``rst_n`` must be low for at least 8 ``clk`` cycles. The synchronizer may shorten a pulse by one
edge, and the core reset register asserts two edges after the synchronizer output and releases one
edge after it, so it stays asserted for at least six edges (6 ns). The hclk side of each handshake
sees the core reset through a two-flop synchronizer and needs it for more than two ``hclk`` periods
(5 ns) to close the handshake and resend CTRL afterwards. The reset pipeline itself needs only one
edge at each stage. ``hresetn`` must be low for at least 2 ``hclk`` cycles. One edge clears every
hclk register, but the core side of each handshake sees ``hresetn`` through a synchronizer on
``clk`` and needs it for more than two ``clk`` periods, which two ``hclk`` cycles (5 ns) provide.

10.3 Scan
---------

Scan uses the ASAP7 scan flops, which are inserted after the floorplan and stitched by location
after a first global placement. The RTL declares ``scan_en``, ``scan_in`` and ``scan_out`` and ties
``scan_out`` to 0. A slice has four chains, all on ``clk``. The top has five. Chains 0 to 3 are
``clk`` chains threaded through the slices: top ``scan_in[c]``, then ``u_slice0`` to ``u_slice7`` in
turn, then the top's own ``clk`` flops of chain c, then ``scan_out[c]``. In the RTL the top wires
``scan_in[c]`` to ``u_slice0`` and each slice's ``scan_out[c]`` to the next slice's ``scan_in[c]``.
Chain 4 holds the top's ``hclk`` flops. Chains are balanced in length, each stays in one clock
domain, and none ends on the first stage of a synchronizer.

In shift mode ``scan_en`` is 1, both clocks run at 10 ns and all clock gates are held open. The
ASAP7 scan flop has only an inverted output, so each chain's inversion parity is listed with its
length. The chains at RTL freeze, from the first placement, are given below.

=====  ===========  ========  ==============  =========
Level  Chain        Clock     Flops           Inverting
=====  ===========  ========  ==============  =========
slice  0 to 3       ``clk``   1,416 each      no
top    0            ``clk``   13,556          no
top    1            ``clk``   13,559          yes
top    2            ``clk``   13,558          no
top    3            ``clk``   13,556          no
top    4            ``hclk``  234             no
=====  ===========  ========  ==============  =========

Each of the top's chains 0 to 3 holds 11,328 flops in the slices and about 2,230 of the top's own.

10.4 Clock gating
-----------------

Every register group of 8 bits or more that loads under an enable is clocked through
``tdq_clock_gate``, which wraps the kit cell ICGx1_ASAP7_75t_R with the enable on ENA and
``scan_en`` on SE. Smaller groups use a plain enable. The gates belong to the clock tree of their
level and are balanced with it. Each SRAM macro has a gate of its own, described in section 11.1.

11 Memories
===========

The 40 macros are listed below. They have typical Liberty only, so sign-off derates them by 10% at
every corner, and every figure that rests on them (the egress read path, hold into the macros, macro
power and IR drop) is an estimate.

===========================  ==============  ===================  =============  =========  =====  ======
Use                          Macro           Wrapper              Size (um)      Per slice  Total  Power
===========================  ==============  ===================  =============  =========  =====  ======
packet store bank, 256 x 64  fakeram_256x64  ``tdq_sram_256x64``  16.72 x 42.00  4          32     3.0 mW
scale store, 64 x 21         fakeram7_64x21  ``tdq_sram_64x21``   5.51 x 11.20   1          8      0.4 mW
===========================  ==============  ===================  =============  =========  =====  ======

Both have one read and write port and return read data after the edge that samples the read. Their
clock-to-output is 218 ps and their setup and hold 50 ps, and all their pins lie on M4 along one
long edge. The hold requirement is met by buffers on each input in the channel beside the pins.

11.1 Macro clock gates
----------------------

Each SRAM wrapper clocks its macro through ``tdq_macro_clock_gate``, which wraps the kit cell
ICGx8DC_ASAP7_75t_R with the wrapper's ``enable`` on ENA and SE tied low. The macro's chip enable
stays on the same ``enable``, so the macro sees a clock edge only in a cycle in which it reads or
writes, and it acts on exactly the edges on which it acted before. The Liberty of both macros
charges about 2.70 mW of internal power at the clock pin for every edge at 1.0 GHz, whether or not
the macro is enabled, so the gate saves that power on every idle cycle.

The gate drives the macro's clock pin (25 fF) alone, and the clock tree puts no buffer after it.
The 1x gate of section 10.4 would give that pin 357 ps of slew at SS and 220 ps at TT, beyond the
macro's 227 ps table and the 60 ps clock-pin limit of sign-off. The 8x double-drive gate gives
about 50 ps at SS, 31 ps at TT and 22 ps at FF, with 48 ps, 34 ps and 24 ps of delay. The tree
reaches each gate's clock pin early by about that delay, so the macro pins stay balanced with the
slice's flops. The slew and latency at every macro clock pin of the routed slice are listed below
(``make macro-clocks``, one session a corner, release 1.1 run).

======  ======  =========  ==========  ============  ==============  ===========
Corner  Macro   Slew (ps)  Limit (ps)  Latency (ps)  Flop mean (ps)  Offset (ps)
======  ======  =========  ==========  ============  ==============  ===========
SS      bank 0  39.7       227         263.0         255.6           +7.4
SS      bank 1  39.5       227         258.7         255.6           +3.0
SS      bank 2  40.1       227         263.1         255.6           +7.4
SS      bank 3  39.5       227         258.9         255.6           +3.3
SS      scale   39.8       227         257.3         255.6           +1.7
TT      bank 0  25.2       60          197.9         192.3           +5.6
TT      bank 1  25.1       60          190.4         192.3           -1.8
TT      bank 2  25.6       60          197.9         192.3           +5.7
TT      bank 3  25.1       60          190.6         192.3           -1.6
TT      scale   25.3       60          191.9         192.3           -0.4
FF      bank 0  17.7       227         161.5         157.2           +4.2
FF      bank 1  17.6       227         152.1         157.2           -5.2
FF      bank 2  18.1       227         161.5         157.2           +4.3
FF      bank 3  17.6       227         152.3         157.2           -5.0
FF      scale   17.9       227         155.4         157.2           -1.8
======  ======  =========  ==========  ============  ==============  ===========

Because the gate's clock pin is reached before the macro's, the enable has less of the cycle than
the chip enable had, and the gate's enable setup time is 128 to 137 ps at SS. The enable comes from
the bank arbiter's grants and from the scale store's owner compare. On the routed slice at SS the bank gates' enables keep 146.3 to 172.4 ps of setup slack and the scale gate's 313.3 ps, where the chip enables keep 168.9 to 440.1 ps at the macro pins. The egress read
(clock to output, the 4:1 read mux and the wire to the credit FIFO), the scale read-ahead and the
exponent round trip keep their cycles of sections 5.2, 5.3 and 3.2.

The macros are on no scan chain. Since SE is tied low, the gate follows the macro's enable in
shift mode as it does in function, and a macro takes an edge in shift only when the shifting state
raises its enable. Its contents are then not kept, as in release 1.0. While the slice reset is
held, the grants and valid flags that form the enables are cleared from the second reset edge on,
so the macros take no edge and keep their contents. A bank granted in the cycle before the first
reset edge is still enabled and clocked at that edge, which completes its access. No macro is
enabled in the first three cycles after reset. From power-up the enables are unknown until the
reset has reached the store, about six cycles, and the macros' contents are undefined until
written, as before.

12 Floorplan
============

12.1 Slice outline
------------------

The slice outline comes from a starting utilization of 52%, counted as standard cells and macros
over the core area after scan insertion. The width holds two banks and the store channel between
their pin edges, and the height follows from the area. The derivation is given below with the
values at RTL freeze, from the first synthesis and placement.

=================================  ====================================================
Quantity                           Value
=================================  ====================================================
Standard cells at synthesis        19,729
Cell area after scan               3,658 um2
Macro area (4 x 702.24 + 61.71)    2,871 um2
Core area at 52%                   12,555 um2
Core width                         2 x 16.72 (banks) + 18.0 (channel) = 51.46 um
Core height                        12,555 / 51.46, rounded up to whole rows = 244.08 um
Core margins                       1.30 um west and east, 1.08 um south and north
Outline                            54.054 x 246.24 um (1:4.56)
Die area                           54.054 x 246.24 = 13,310.3 um2
=================================  ====================================================

The first placement reached 53.8% with buffers and taps. The slice is long and narrow because its
width is set by two banks and the store channel. The requirement of about 2:1 is met by the die
that the slices make up together (section 12.3).

12.2 Slice arrangement
----------------------

A slice is arranged in three bands from south to north, following the data from the pins to the
store and on to combine. The bands are listed below with their contents and the cell fill of the
area that the macros leave, as read at the first placement.

+----------+-----------+----------------------------------------+--------+
| Band     | Height    | Contents                               | Fill   |
+==========+===========+========================================+========+
| south    | 35 um     | quantizer, credit FIFOs and their read | 52%    |
|          |           | multiplexers, slice control            |        |
+----------+-----------+----------------------------------------+--------+
| store    | 84 um     | banks, arbiter, write and command      | 49%    |
|          |           | queues, egress multiplexers, scale     |        |
|          |           | queues                                 |        |
+----------+-----------+----------------------------------------+--------+
| combine  | about     | combine datapath and output buffer,    | 34%    |
|          | 125 um    | scale macro at its foot                |        |
+----------+-----------+----------------------------------------+--------+

In the store band banks 0 and 1 stand on the west edge, bank 0 south of bank 1, mirrored so that
their pins face east. Banks 2 and 3 stand on the east edge with their pins facing west. The channel
between the pin edges is 18.0 um wide, of which 15.9 um can take cells beside the 1.08 um macro
halos. It holds the arbiter, the queues and the 4:1 egress multiplexers next to the bank pins, and
keeps room for the ECO's cells. The scale macro stands north of bank 1 with its pins facing east.
Combine's 64 input and 128 output bits cross the store band on M5 and M6 over the banks.

The south band holds most of the slice's flops, some 1,400 in the credit FIFOs alone, which makes it
the fullest band. The floorplan check reads the fill of each band from the placed slice.

The routed slice is shown below, south at the bottom. The four banks stand in the middle of the
store band with the channel between their pin edges, and the scale macro above bank 1.

.. image:: tdq_slice.png
   :width: 120px

12.3 Top and die
----------------

The eight slices stand side by side in one row, ``u_slice0`` at the west end, with plain channels of
at most 12 um between them. A strip along the south edge holds the port registers under each slice
and the shared logic in its middle. Its west end holds the AHB-Lite block and the crossings next to
their pins. The die sizes, frozen at RTL freeze (section 17), are derived below from the slice's
routed outline of 54.054 x 246.24 um. Each slice stands on a grid of 0.144 um in x, a common
multiple of the M3 and M5 track pitches, so that the slices' pins lie on the top's tracks. The
slice pitch, the slice width plus the 12 um channel of the plan, is therefore rounded down to that
grid, which leaves a channel of 11.898 um. The west margin of 12 um is rounded to the same grid,
and the die width is rounded up to the 0.054 um site, which gives the east margin its remainder.

=====================  ==========================================================
Quantity               Value
=====================  ==========================================================
Slice pitch            54.054 + 12.0 = 66.054, rounded down to 0.144: 65.952 um
Channel                65.952 - 54.054 = 11.898 um
Slice row              7 x 65.952 + 54.054 = 515.718 um
Die width              12.0 + 515.718 + 12.0 = 539.718, rounded up to 0.054: 539.730 um
West and east margins  12.0 rounded to 0.144: 11.952 um, and 539.730 - 11.952 - 515.718 = 12.060 um
Die height             25.11 (strip) + 246.24 (slices) + 2.16 (north) = 273.51 um
Aspect ratio           1.97
Die area               539.730 x 273.51 = 147,621.6 um2
=====================  ==========================================================

The routed LEF views carry these outlines: 54.054 x 246.24 um for ``tdq_slice`` and 539.73 x
273.51 um for ``sumbing_tdq``, the same in both revisions.

The strip is sized by its horizontal routing rather than its cells. The top's cells and taps, about
5,100 um2 at the first placement, fill about two fifths of it, while its 25 um give about 900 tracks
on M4 and M6 for the shared pins' routes to the middle and the buses to the slices. The outline and
the bus order are frozen at RTL freeze.

12.4 Pins
---------

All wide interfaces use the south edge in the lane-major order of Interface, section 10. Under slice
s lie its 448 lane bits (128 dispatch, 2 x 64 egress, 64 combine in and 128 combine out). The 526
shared pins of control, routing, descriptors, egress requests and the scale, weight and tag fields
are spread under slices 2 to 5. The pins use M5 and M7. Placed on every second track they allow
about 18 pins per micron (10.4 on M5 and 7.8 on M7), and the plan keeps each stretch of the edge
under 10 pins per micron so that the port registers can be reached without detours. The densities
are given below.

=================================================  =============  ======  ===========
Stretch of the south edge                          Pins           Length  Density
=================================================  =============  ======  ===========
under one of slices 0, 1, 6 and 7                  448            66 um   6.8 per um
under one of slices 2 to 5                         448 + 132      66 um   8.8 per um
shared pins under slices 3 and 4 alone (not used)  2 x 448 + 526  132 um  10.8 per um
=================================================  =============  ======  ===========

AHB-Lite, clocks, resets and scan use the west edge near its south end, on M4 and M6. The slice's
own 604 pins lie on its south edge on M3 and M5, about 11 per micron.

12.5 Layers
-----------

Slice signals use M1 to M6 and top signals M1 to M7. Power uses M1 rails and M5 and M6 straps in the
slice, M7 straps over the slices and an M8 and M9 mesh in the top.

13 Power grid and IR drop
=========================

Every rail is fed on M9 from the die's bump array, with each rail's bumps 50 um apart. At RTL
freeze, from the first placement, the M9 straps of VDD lie at x = 25.5 + 50k um and those of VSS at
x = 50.5 + 50k um (k = 0, 1, 2 and so on), and the bumps stand on them in rows at y = 25, 75, 125,
175 and 225 um. The static drop limit of 3% per rail is shared between the levels, because their
drops add. The split is given below.

=====  ================================================  =================
Level  Grid                                              Static drop limit
=====  ================================================  =================
slice  M1 rails, M5 and M6 straps                        0.8%
top    M7 straps over the slices, M8 and M9 mesh, bumps  2.2%
total                                                    3.0%
=====  ================================================  =================

The top takes the larger share because its current comes through the thin M9 from bumps 50 um apart,
while a slice carries it only from its M6 straps down to the rails nearby. The top's straps are given
below. The slices draw about nine tenths of the die's current, all of it through their M6 supply
pins, so the straps over the slices are the densest.

=====  ==============  ========================  ===============================================
Layer  Width           Pitch per rail            Extent
=====  ==============  ========================  ===============================================
M5     0.12 um         5.4 um                    strip
M6     0.288 um        5.4 um                    strip
M7     0.544 um        10.8 um in the strip,     whole die, joined to each slice's M6 pins
                       5.4 um over the slices
M8     2.0 um          12.5 um                   whole die
M9     2.0 um          50 um                     whole die, the supply pins under the bumps
=====  ==============  ========================  ===============================================

The analysis takes 3.0 mW
for each 256x64 macro and 0.4 mW for each 64x21 macro, which is 12.4 mW per slice and 99.2 mW for
the die, and the standard-cell power from the activity of the workload run. The macro figures rest
on typical models and are estimates.

13.1 Power on the sign-off workload
-----------------------------------

The power of both levels on the sign-off workload of release 1.0 and release 1.1 (2,555 ns) is
listed below in mW, with the IR drop of both levels. The figures come from the release runs'
reports and own checks, tabulated by ``runs/release_figures.py``. Internal, switching and leakage
power are those of each level's own instances from Liberty. The slice's macro power adds the
limits' 12.4 mW to the macros' Liberty power, and the top counts each slice at the power of its
own run.

===============================  ===========  ===========  =======
Figure                           Release 1.0  Release 1.1  Change
===============================  ===========  ===========  =======
Slice, total                     37.708       32.107       -5.600
Slice, macros                    26.692       20.710       -5.982
Slice, clock network             1.343        1.551        +0.208
Slice, sequential                4.155        4.128        -0.027
Slice, combinational             5.517        5.718        +0.201
Slice, internal                  19.400       13.790       -5.610
Slice, switching                 5.203        5.202        -0.001
Slice, leakage                   0.705        0.715        +0.010
Top with its slices, total       315.451      270.943      -44.507
Top, own clock network           2.840        3.254        +0.415
Top, own sequential              6.653        6.684        +0.031
Top, own combinational           4.297        4.146        -0.151
Top, own leakage                 0.041        0.053        +0.012
IR drop VDD, slice at the vias   0.552 %      0.406 %      -0.146
IR drop VDD, both levels         1.726 %      1.406 %      -0.320
IR drop VSS, slice at the vias   0.596 %      0.332 %      -0.264
IR drop VSS, both levels         1.754 %      1.437 %      -0.317
===============================  ===========  ===========  =======

A bank is enabled in 65.8% of that workload's cycles and the scale macro in 16.4%, and in release
1.1 their clock pins toggle in exactly those cycles. Each bank's internal power falls from 2.70 to
1.78 mW and the scale macro's from 2.69 to 0.45 mW, 5.98 mW a slice and 47.8 mW over the eight.
The clock network gains 0.21 mW from the gates and the new tree, and the combinational logic
0.20 mW from the larger netlist, so the slice saves 5.60 mW (14.9%). The cell counts and worst
slacks of both releases are given in the release notes, and the top's hold cells in section 14.6.

14 Timing
=========

14.1 Corners
------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast (FF, 0.77 V,
0 C) corners, with 5% OCV early and late on cells and nets and 10% on the macros. Both modes are
signed off. The clock uncertainty is given in section 10.1.

14.2 Port budgets
-----------------

Port budgets are external delays counted from the mean clock arrival at the port registers. Inputs
are driven by BUFx4_ASAP7_75t_L and outputs see the load given. The budgets are listed below.

============================================================  =====  =======  =======  =====
Ports                                                         Clock  Input    Output   Load
============================================================  =====  =======  =======  =====
``disp_``, ``egr0_``, ``egr1_``, ``comb_in_``, ``comb_out_``  clk    0.40 ns  0.40 ns  5 fF
``route_``, ``desc_``                                         clk    0.50 ns  0.50 ns  10 fF
``ahb_``, ``hresetn``                                         hclk   1.25 ns  1.25 ns  10 fF
``scan_in``, ``scan_out`` chains 0 to 3                       clk    0.50 ns  0.50 ns  10 fF
``scan_in``, ``scan_out`` chain 4                             hclk   0.50 ns  0.50 ns  10 fF
slice ports, 1.0 GHz                                          clk    0.60 ns  0.60 ns  5 fF
slice ports, 1.1 GHz                                          clk    0.51 ns  0.51 ns  5 fF
============================================================  =====  =======  =======  =====

The top's budgets are absolute and the same at both grades (section 14.7). The slice budget gives
the strip 600 ps of each 1.0 ns cycle for the wires between a slice pin and the shared logic, and
leaves the slice the rest for the short path to the register next to the pin, or for the read
multiplexer of an egress FIFO or of the combine buffer (section 14.3).

At 1.1 GHz the strip keeps 510 ps and the slice the same 399 ps as at 1.0 GHz, for two reasons
read from release 1.2's layouts timed at 0.909 ns (``runs/gap_run_1``). The slice's read
multiplexers need about 333 ps from the mean clock arrival to the pin (``egr1_data[22]``: the
launch register and ten cells after it, 37 ps of wire, 30 ps of uncertainty), so a 600 ps strip
left them 279 ps and they missed by up to 20.5 ps, while the strip itself used at most about 456
ps: every top path between a slice pin and its partner register met setup at 0.909 ns by 53.1 ps
or more against the slice's release 1.2 views, which were built for 399 ps. The 91 ps cut of the
period thus falls on the strip, which keeps about 54 ps of margin.

14.3 Boundary registers
-----------------------

Every top port goes straight to, or comes straight from, a register in the strip under its pin. Each
ready and valid output then passes one AND gate with the port enable, and each last flag
(``desc_last``, ``egr0_last``, ``egr1_last``, ``comb_out_last``) one AND gate with its valid, so
that no control output is unknown after reset. Every slice pin is registered next to it inside the
slice, with its partner register in the strip, so each boundary path between the levels runs over
about 30 um of wire. The egress data and entry outputs and ``comb_out_data`` of the slice leave from
FIFO registers through the read multiplexer instead. The ``commit`` pin of ``u_slice3`` also feeds
the descriptor engine's take register through logic, beside its partner register (section 3.2).

14.4 Tightest paths
-------------------

The known tight paths are listed below. Each must fit one cycle of the grade at the slow corner
(0.909 ns at 1.1 GHz).

+----------------+------------------------------------------+------------------------------------------+
| Path           | Content                                  | Budget                                   |
+================+==========================================+==========================================+
| egress read    | SRAM clock-to-output, 4:1 multiplexer,   | after the derated macro (240 ps), setup  |
|                | up to 100 um to the credit FIFO          | and uncertainty, about 700 ps remain for |
|                |                                          | the multiplexer and the wire             |
+----------------+------------------------------------------+------------------------------------------+
| exponent round | slice register to the top's capture up   | one cycle for each of the three steps, a |
| trip           | to 270 um away, eight-way maximum and    | register at each end of each long wire   |
|                | scale, scale back to all slices          |                                          |
+----------------+------------------------------------------+------------------------------------------+
| accumulation   | FP32 add and accumulator write           | two cycles, split by the adder's middle  |
|                |                                          | register                                 |
+----------------+------------------------------------------+------------------------------------------+
| early commit   | ``u_slice3.commit`` through the token    | the strip's 600 ps share of a slice      |
|                | queue's done logic to the descriptor     | output                                   |
|                | engine's take register                   |                                          |
+----------------+------------------------------------------+------------------------------------------+
| descriptor     | engine's routing registers to rank       | one cycle                                |
|                | decode, lowest rank, counter read with   |                                          |
|                | the bypass of the pending counter write, |                                          |
|                | descriptor register                      |                                          |
+----------------+------------------------------------------+------------------------------------------+
| combine        | top port register to the partner         | one cycle                                |
| distribution   | registers under the eight slices         |                                          |
+----------------+------------------------------------------+------------------------------------------+

14.5 Threshold voltages
-----------------------

SLVT cells are limited to 28% of the cells at each level, and LVT is unrestricted. The share is read
from the routed netlist of each level.

14.6 Clock latency and hold cells
---------------------------------

The top's ``clk`` tree is balanced against the slices' own insertion delay,
so the top's registers are clocked about as late as the slices' registers.
The figures below are measured on the routed databases with the extracted
parasitics, as the midway point between early and late arrival (``make
clock-figures``, release 1.1 run). Figures at the top rest on the slice's
timing model and are estimates. Both modes give the same latencies.

The insertion delay from each level's clock pin to its flops is listed below
in ps. A port register has a data pin that a budgeted input reaches, or
reaches a budgeted output, through logic alone. Clock, scan, reset and
``slice_id`` ports have no bus budget and name no port register.

===========  =====  ======  =====  =====================  =========  ====  ========  ================
Level        Clock  Corner  Flops  Least, mean, greatest  Port regs  Skew  Off mean  Slice clock pins
===========  =====  ======  =====  =====================  =========  ====  ========  ================
slice        clk    SS      5,664  243.0, 255.6, 275.5    2,168      29.2  19.8
slice        clk    FF      5,664  145.6, 157.2, 183.9    2,168      34.5  26.6
top          clk    SS      8,919  480.4, 496.1, 512.4    4,547      29.2  15.7      227.0 to 244.6
top          clk    FF      8,919  295.2, 308.8, 322.4    4,547      27.1  13.6      147.0 to 172.3
top          hclk   SS      234    153.2, 154.3, 156.6    45         3.2   2.3
top          hclk   FF      234    86.6, 88.3, 91.2       45         3.9   2.9
===========  =====  ======  =====  =====================  =========  ====  ========  ================

Skew is the greatest less the least port register latency, and "off mean"
the farthest a port register lies from the mean of all flops of its clock.
The top counts its own flops only.

14.6.1 Latency of the input port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,258 input port registers of ``clk`` are clocked 308.6 ps after the
``clk`` pin at FF (287.4 ps early, 329.9 ps late), and 1,891 of them sit
behind a clock gate. Their latency divides as listed below.

=============================================  ========
Part of the latency at FF                      Mean
=============================================  ========
Trunk shared with the slice clock pins         134.5 ps
Single-load buffer chains in the own branch    70.0 ps
Leaves, clock gates and buffers below them     104.1 ps
Whole latency                                  308.6 ps
=============================================  ========

The slice clock pins are reached at 147.0 to 172.3 ps, and a slice clocks
its own flops 145.6 to 183.9 ps (mean 157.2 ps) after its pin. The top's own
branch therefore stands for the slices' internal latency.

14.6.2 Hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's minimum delay of 0 ps counts from the early arrival at the budget
reference, the register nearest the mean latency (287.5 ps early at FF). The
port register captures at its late arrival, 42.4 ps later on average and
56.6 ps at worst. Only a few ps of that is skew. The rest is the 5 % OCV
derate over the whole latency, because an input delay gets no credit for
the clock path that the reference shares with the port register. With the
8 ps hold uncertainty and about 6 ps of hold time, every input path needs 56
to 70 ps of data delay, of which the port buffer and the wire give about
20 ps. The remainder comes from hold cells. The ``hclk`` paths need their
cells for the 75 ps hold uncertainty of ``hclk``.

14.6.3 Hold repair by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired twice at the top: after the clock tree on the placement
estimate of the wires, and last on the routed top with extracted
parasitics. No hold repair runs on the global routes, where only setup
repair pads the hold of the paths that its changes would break. Measured on the
routed top of release 1.0 at FF, their clock wires put the top's registers
67.0 ps and the slice clock pins 40.1 ps later than the extracted routes,
so a repair there buffers paths that meet hold once routed, and the
slice-to-top paths, which see the difference of the two, most of all. The
placement estimate puts them 18.7 ps and 15.7 ps late, nearly alike at both
ends of a path, and serves the first repair.

The routed stage (``flow/hold_recovery.tcl``) first removes each cell that
hold repair inserted where every path through it keeps the flow's hold
margin of 3 ps and a guard of 5 ps without it at both corners, and where a
driver that the cell shared keeps 20 ps of setup. Each cell's slack is read
again just before it is judged, so the cells of one path are not all taken
on stale figures. The changed nets are routed again and extracted. The last
repair then mends only the ends that miss 7 ps at either corner. The flow
times both corners in one session, and its port budgets count from another
register than the sign-off's, which read the worst input end 3.2 ps lower
at FF, so the last repair aims 4 ps past the flow's margin. Flat timing
across both levels counts the input budgets from the register nearest the
mean of all flops, the slices' included, which lies about 21 ps earlier at
SS than the top's own reference. The stage therefore gives every input end
22 ps of hold slack at SS, which took two cells in release 1.1. The same
reference lies earlier at FF too, where flat timing read one input end of
the release 1.2 top at -2.8 ps, so from release 1.2 the stage also gives
every input end 14 ps of hold slack at FF, which took 325 cells. A path
that a slice launches into the top also arrives earlier flat than against
the slice's timing view, whose clock pin load slows the top's leaf buffer
that drives the slice's clock pin (26.6 ps against 21.3 ps flat at FF), and
the flow's two-corner session read one such end 14.6 ps above flat timing.
On release 1.2's second layout flat timing read such an end at -4.4 ps, so
the stage also gives every end that a slice launches 20 ps of hold slack at
FF; with the input ends that took 264 cells, and flat timing then met hold
with +4.6 ps at FF (``runs/revb_pool_2``, section 8). Flat, the output
budgets count from the same register, which on release 1.3's top lies about
30 ps later at FF than the top's own reference (a slice register at 335.7 ps
against 305.8 ps), since the slices' flops are most of all flops and their
trees end later at FF: the first 1.1 GHz top read 19 egress data outputs
below zero flat at FF, the worst at -1.2 ps with +38.6 ps in the top's own
sign-off. From release 1.3 the stage gives every output end 42 ps of hold
slack at FF: the flat margins then took 2,512 cells in all, HB cells before
the port buffers, against 479 for the input and slice-launched ends alone
on the same top; flat timing then meets hold with
+5.1 ps at FF and +6.8 ps at SS at both grades (``runs/fast_grade_1``,
section 4). The counts after each
step are listed below (release 1.1 run; the routed stage counts the HB cells
only).

=======================================  ========  =========
Step                                     Inserted  Hold cells
=======================================  ========  =========
After the clock tree, placement wires    5,631     -
Setup repair on the global routes        278       -
Routed and extracted                     5,880     9,880
Surplus cells removed, routed again      3,931     7,931
Last repair on extracted parasitics      4,092     8,092
Input ends kept for flat timing          4,092     8,094
Final netlist, all cells named hold      4,121     8,123
=======================================  ========  =========

In release 1.0 the first repair inserted 3,972 cells and the repair on the
global routes 4,108, which left 8,085 inserted and 12,105 hold cells in all.

14.6.4 Hold cells by interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds 8,123 hold cells. Hold repair inserted 4,121 (``hold<n>``).
The other 4,002 are HB cells sized as port buffers, rebuffers and slew
buffers, and the two cells of the flat-timing step. The cells are listed below by the interface of the path they
serve, with the delay of the inserted cells on each endpoint's worst path
at FF and the estimated worst slack without them, the wires left as routed
(``make hold-cells``). An endpoint fails in the last column where that
estimate is negative.

===================  ========  =====  =========  ==========  =============  ===============  ===============  =======
Interface            Inserted  Sized  Endpoints  Delay (ps)  Slack FF (ps)  Without FF (ps)  Without SS (ps)  Failing
===================  ========  =====  =========  ==========  =============  ===============  ===============  =======
AHB-Lite inputs      27        12     229        33.3        10.2           -72.3            -63.4            20
AHB-Lite outputs     0         19     19         0.0         22.5           22.5             119.1            0
combine inputs       867       537    541        54.3        7.3            -48.3            -54.8            538
combine outputs      0         1,027  1,027      0.0         21.5           21.5             59.8             0
descriptors inputs   3         0      3          22.0        9.9            -11.3            0.1              2
descriptors outputs  0         28     28         0.0         48.9           48.9             125.8            0
dispatch inputs      1,928     1,026  1,028      58.0        7.2            -56.2            -58.1            1,024
dispatch outputs     0         1      1          0.0         59.4           59.4             143.8            0
egress inputs        59        29     40         52.5        14.8           -46.8            -61.0            34
egress outputs       0         1,072  1,072      0.0         18.8           18.8             59.7             0
routing inputs       316       135    290        55.3        8.9            -38.5            -64.0            289
scan enable inputs   0         1      7          untimed     -              -                -                -
scan inputs          2         0      1          73.2        12.9           -60.3            -40.2            1
scan outputs         0         3      3          0.0         55.1           55.1             133.7            0
scan shift, clk      166       0      170        24.5        9.7            -30.6            -22.0            73
scan shift, hclk     209       0      233        65.4        7.1            -64.6            -36.3            233
several interfaces   291       0      -          -           -              -                -                -
slice to top         43        35     107        20.0        29.2           1.1              6.1              0
top registers, clk   192       65     1,175      23.2        10.6           -19.3            1.8              16
top registers, hclk  18        0      16         54.7        13.0           -45.8            -13.4            16
top to slice         0         12     32         0.0         110.7          110.7            249.9            0
total                4,121     4,002
===================  ========  =====  =========  ==========  =============  ===============  ===============  =======

Against release 1.0 the output paths lost all 1,688 of their inserted cells,
the slice-to-top paths 1,246 of 1,289, and the paths between the top's
``clk`` registers 161 of 353. The input ports keep about 3,200 inserted
cells, which their budgets need (section 14.6.2), and the ``hclk`` paths
keep theirs for the 75 ps uncertainty. Release 1.0's table, from the same
check, gives 8,085 inserted and 4,020 other hold cells.

14.6.5 Input port registers ahead of the mean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input port registers lie at the mean latency, although their data comes
from the ports. Clocking them about one buffer earlier would gain about
10 ps at each input hold check. A trial on release 1.0's placed top moved
them 10.9 ps ahead of the mean at FF and 18.3 ps at SS, within the
sign-off's 50 ps, by giving the 260 that share a leaf with other flops 37
leaves of their own and raising the roots of the 29 subtrees that clock
port registers alone. It cut the input side's hold cells at the first repair
from 3,454 to 2,472, but the other flops came about 5 ps later at FF, which
cost about 210 cells on other paths, and the setup from the inputs into the
port registers fell from +25.6 ps to +1.2 ps at SS after the first repair.
It was not taken into release 1.1, since it leaves the input setup without
margin and was not carried through routing and sign-off.

14.7 Speed grades
-----------------

Release 1.3 adds a 1.1 GHz grade to the 1.0 GHz grade of release 1.2. One layout of each revision
serves both: it is closed at 0.909 ns and signed off at both periods. The grade changes the core
clock and what follows from it, and nothing else.

==========================  ======================================  ======================================
Item                        1.0 GHz                                 1.1 GHz
==========================  ======================================  ======================================
``clk``, mode ``func``      1.000 ns                                0.909 ns
``hclk``                    2.500 ns                                2.2725 ns (2.5 core periods)
mode ``shift``              10 ns, both clocks                      the same
corners, OCV, uncertainty   section 14.1, section 10.1              the same
top port budgets            section 14.2                            the same, absolute
slice port budgets          0.60 ns                                 0.51 ns (section 14.2)
crossing and reset bounds   one core period, 1.000 ns               one core period, 0.909 ns
configurations              ``tdq_slice``, ``sumbing_tdq``,         ``tdq_slice_1100``, ``sumbing_tdq_1100``,
                            ``tdq_slice_revb``,                     ``tdq_slice_revb_1100``,
                            ``sumbing_tdq_revb``                    ``sumbing_tdq_revb_1100``
design descriptions         ``designs/NAME.json``                   ``designs/NAME_1100.json``
==========================  ======================================  ======================================

The top's budgets stay absolute because both grades are signed off at the same slow corner, so the
NoC port's and the scheduler's flops and wires are no faster in the fast part; budgets scaled with
the period would move part of the cut onto them. Store latency (13 cycles), the dispatch rate (a
block every two cycles) and the combine rate (a beat a cycle) are the same in cycles.

Each level and mode keeps one SDC. It reads the grade's periods and budgets, in ps, from the
configuration's mode variables ``CLK_PERIOD_PS``, ``HCLK_PERIOD_PS``, ``NOC_BUDGET_PS``,
``ROUTE_BUDGET_PS``, ``AHB_BUDGET_PS`` and ``SCAN_BUDGET_PS`` at the top, ``CLK_PERIOD_PS`` and
``SLICE_BUDGET_PS`` in the slice, and stops where one is not given. The layout flow closes both
levels at the 1.1 GHz grade and reads the same figures from ``flow/grades.mk``; ``make
check-grades`` (in CI, with a self-test) compares the flow's figures, every configuration's mode
variables and included limits, the fast design descriptions (written by ``designs/grade.py``) and
each SDC's stop. Each top configuration names its own grade's slice run as the slice's report, and
within each grade the slice is signed off before the top. The hand-off packages carry
``grade_1000.tcl`` and ``grade_1100.tcl``, which set the variables for an integrator's timer.

No RTL changed for the fast grade: every class of the gap run closed in the layout (synthesis and
repair against 0.909 ns, the slice's budget, SLVT spares for rev B; ``runs/fast_grade_1``).

14.8 Timing models
------------------

Each level hands over Liberty models at the slow, typical and fast corners, which a chip times in
place of the level's netlist. A model stands for the routed netlist with its extracted parasitics at
its corner, seen from the ports: a setup and a hold constraint at each input against its clock, a
late and an early clock-to-output delay at each output, and any combinational arc. The models are
written from the functional SDC, one corner a session, on the level's sign-off extraction, and
their setup and hold tables are then timed on the same layout at each of their slews. They carry
no derate, so a parent's SDC derates them like any cell, as the top's does.

The models are read back against the layouts at every port that has a budget (section 14.2), at
each corner, in both revisions. The layout and the model are each timed in a session of their own
with one corner loaded, under the hand-off SDC's clocks, loads, derates and exceptions, with every
input and output delay set to zero against the clock. Each input, the clock included, takes the
slew that the SDC's driving cell gives at the model's pin, with no drive delay, so every figure
counts from the pin. Slack at a port is then the grade's period less the clock uncertainty and the
input's setup constraint or the output's late delay, and the input's hold constraint negated or the
output's early delay. A model is optimistic at a port by the amount that its slack exceeds the
layout's, in setup or in hold, and pessimistic by the amount that it falls short. The top is timed
with the slices' models on both sides, as its sign-off times it. The reset's bound of one core
period from ``rst_n``, which ignores the clock latency, has no Liberty arc, so ``rst_n`` is compared
as its plain setup check, and the bound stays with the SDC.

A model may be optimistic by at most 5 ps at any port, corner and revision. A chip times each path
through the block by the model alone, so an optimism becomes a miss that nothing on the chip's side
can see. 5 ps leaves such a path at least 3 ps of the 8 ps of hold uncertainty that both levels
read for ``clk``, and it is a sixth of the 30 ps of setup uncertainty. Pessimism is not bounded,
and is reported with the optimism. The same comparison with the SDC's driving cells in place is
reported too: a parent's driver sees the model's whole pin capacitance, where the layout shields
part of it behind the wire's resistance. Because a session with several corners loaded gives every
view the slow clock-to-output, the fast model's late clock-to-output must be below the slow model's
at every output, read at the same clock slew and output load.

``scan_en`` is held by case analysis in both modes, so neither mode times it and no model has an
arc at it. The functional models serve scan shift where, at ``scan_in`` and ``scan_out``, they meet
the same tolerance against the layout timed in mode ``shift``.

15 Verification
===============

15.1 Reference model
--------------------

A bit-exact reference model in Python comes before the RTL, with tests of its own. It implements
section 2, the slot, bank and scale mapping of section 4.1, the read order of egress requests and
the prefix sum and descriptors of section 7. Vectors that it writes are kept with the test inputs
and read by the unit benches and the testbench.

15.2 Protocol models
--------------------

The slot protocol and the bank arbiter are model-checked in Murphi. ``make model`` runs both outside
CI. Each counterexample becomes a bench test, of ``+test=store_full`` for the slot protocol and of
``+test=revb`` for the arbiter, and what a model leaves out is recorded with it. The two models are:

- The slot protocol model, a model of the messages from dispatch to release: allocation, commit,
  descriptors, requests on both ports with acceptance on one or both in a cycle, beat return,
  release and the ring tail. It runs at three slots, two stored tokens with two tags, two pending
  tokens, tokens of one or two blocks for one or two ranks, and two credits a port, and a message
  that a state does not expect is an error. It checks that no slot is rewritten while a read of it
  is outstanding, that no new token takes a stored token's tag, that every beat carries its token's
  data and tag in order, that commits come in order, and that the protocol cannot deadlock. Switches
  select the NI rule and whether the other port's acceptance in the same cycle counts, so the
  variants without the release rule of section 4.2 show their failing traces. It abstracts data to
  token and block numbers and leaves bank timing to the second model.
- The bank arbiter model, a cycle-by-cycle model of one slice's write queue, command queues, arbiter
  and credit FIFOs, in both revisions, with the queue of four, two read streams, two credits and a
  command queue of two a port, and two edges from port to queue. A word that reaches the empty
  queue competes for its bank in its arrival cycle. In rev B ``hold`` is set after each cycle in
  which the write loses its bank, and in rev A while the level is at least ``HOLD_LEVEL``, as in
  section 6.3. It checks that no queue or FIFO overflows, that no word or read is lost, repeated
  or reordered, that no bank sees two accesses in a cycle, that a read never loses more than two
  cycles in a row, and that the pipeline can always drain. In rev A the queue must stay empty with
  ``hold`` low. Its variants without the full-queue rule and with a full-queue rule that reads a
  registered copy of the level overflow. Its findings on the hold loop and on rev B are given in
  section 6.3.

15.3 Testbench runs
-------------------

The self-checking top-level testbench is written from this specification and the Interface by
someone other than the RTL's author. It checks the outputs against the reference model and the port
rules, and SVA in the RTL checks the queue bounds and the single access of each scale macro in every
run. Its runs are listed below. The first ten apply to both revisions and together take under 40 s
in Verilator. The rev-B patch adds ``+test=revb``, which runs on rev B only.

====================  ==============================================================
Run                   Covers
====================  ==============================================================
``+test=workload``    two-rank tokens of 1, 2, 3, 7, 56 and 64 blocks, each size as
                      a back-to-back stream after a warm-up, with every ready high
                      and each block read once on each egress port. The 56-block
                      part (hidden size 7168) also runs combine traffic and
                      background register reads. Prints FIGURE
                      dispatch_cycles_per_block, the worst of the sizes (at most
                      2.0). The whole run, about 6,600 cycles, gives the activity
                      for power
``+test=latency``     one-block tokens without contention, prints FIGURE
                      store_latency_cycles (at most 14), the only run that prints it
``+test=combine``     full rate, back-pressure on ``comb_out``, blocks of one and of
                      several contributions, exact cases of section 2.2: rounding
                      ties to even, a sticky bit that only the lowest bit of a
                      wide sum sets, a guard bit on a tie, a flushed subnormal
                      difference
``+test=quant``       quantizer corner values
``+test=stalls``      back-pressure on every stream, late routing
``+test=store_full``  full store, ring wrap, release with the other port stalled, in
                      both orders
``+test=eight_rank``  one-block eight-rank tokens, ``desc_ready`` throttled, and
                      first four read conflicts on one bank: the loser one cycle
                      behind, port 0 first after reset, then alternating (section
                      6.1), the winner's first beat at the tenth edge
``+test=resets``      each reset alone in mid-traffic, an access in the first cycle
                      after each reset, minimum lengths alone and together, a reset
                      in each cycle of a crossing handshake
``+test=ahb``         registers, error responses, a write during an open handshake
``+test=wrap``        tag wrap at 128 tokens, rank counter wrap at 65,536, ring wrap
``+test=revb``        rev B with the store above three quarters full and reads on the
                      write's bank: the full-queue case of the bank arbiter model,
                      whose hold may last at most ``WQ_DEPTH`` + 1 cycles, its
                      starvation case, and one-block reads of random stored blocks
                      on a random port every 6 cycles while a 64-block token
                      streams into a store of 400 slots, where no hold inside the
                      token may last over 3 cycles. Prints the longest hold
====================  ==============================================================

A checker bound to both SRAM wrappers runs beside every bench run in the project's own simulator
runs (``make tb``, the store and top unit benches and the rev-B bench). It fails the run when a
macro whose chip enable is high at an edge gets no edge at its clock pin, or gets one while not
enabled (section 11.1). The ten runs above give 2,274,124 enabled cycles in ``+test=wrap`` alone
and no miss. With the scale gate's enable tied high the bench alone still passes and the checker
fails the run.

15.4 Unit benches, mutants and coverage
---------------------------------------

Each unit has a bench of its own. Mutants are run from the first landing whose testbench passes, and
the benches must catch 26 of 30 mutants drawn over all modules and 14 of 20 drawn in control logic.
Coverage is run from RTL freeze on and must reach 90% of lines and branches.

15.5 Equivalence and sign-off
-----------------------------

The equivalence checker proves the last netlist of the CI flow equal to the RTL, and each level's
routed netlist equal to its RTL with ``scan_en`` held at 0. Sign-off runs at both levels in both
revisions, and ``make signoff`` rebuilds everything from a clean checkout. Scripts of the project
cover what the sign-off command does not measure: a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after reset, flat timing across
the hierarchy, the SLVT share and the other targets (``make own-checks``), and a floorplan check of
region utilization, keep-outs, pin sides and density, macro orientation, chains and routing layers
(``make check-floorplan``, run in CI on the placed slice, and ``make check-floorplan-top``, run by
``make signoff`` once the top is routed).

16 ECO (rev B)
==============

After netlist freeze one functional change is made in the slice's bank arbiter, with the dispatch
hold that it needs (section 6.2). It awaits the NI owner's approval, so both revisions ship, and if
the approval comes after rev A's masks are made, rev B must be made on rev A's base layers with new
metal masks alone. The frozen design's RTL and scripts stay as they are, so that make rebuilds rev
A. Rev B is a patch that make applies to a copy, holding the changes to ``tdq_bank_arbiter`` and
``tdq_write_queue`` and the ``+test=revb`` run, and a script on the routed slice database that
rewires spare cells of rev A (section 16.1). The top's netlist and layout do not change. It takes
the new slice views and is timed and merged again. The limits of the change are given below. The
slice's cells are counted as placed cells: the standard cells of the routed netlist, which leaves
out fill, tap cells and macros, as the sign-off counts them.

====================  ============================================================
Item                  Limit
====================  ============================================================
Logic                 about 40 to 80 gates and at most two flops on the banks'
                      address paths, the command queues' pops and the write
                      queue, measured on the routed rev A netlist
Cells                 none added, removed, moved or resized at either level, fill
                      included; patch gates are spares of rev A's pool. The
                      earlier bound of under 1% of the slice's placed cells (240
                      of release 1.1's 24,007) is kept for the spares wired
Enables               the banks' chip enables and their clock gates' enables keep
                      their rev-A logic
Frozen                base layers, clock tree, pins, pin order and outline at both
                      levels, with no exception for cells
Trial                 rev A's layout is accepted only when rev B on it meets setup
                      and hold at SS and FF on extracted parasitics
Proof                 routed rev B slice equal to the patched RTL
Sign-off              a separate configuration with the same limits, a [frozen]
                      table and separate targets
Bench                 ``+test=revb`` and the ten runs of section 15.3 on rev B
====================  ============================================================

The queue level, the hold path and the ``store_high`` register already exist in rev A. Rev A keeps
``store_high`` although nothing reads it there (the flow's kept-register list), so the
``cmd_store_high`` broadcast and its port buffer are built and timed in rev A at both levels, and
the flop stands beside the arbiter's ``read1_first`` flop, where the rev-B logic that reads it lies.
The patch adds the new write priority and changes the bank addresses, the command queues' pops and
the write queue's pop and level through the grants, and the input of the write queue's hold
register. It is computed by ``eco/eco_patch.py`` as the difference between the routed rev A netlist
and the rev-B function synthesized onto the pool's masters alone, with the arbiter kept as a module
so that its grants are nets. It reuses rev A's nets wherever one already has the needed function,
taking of several such nets the one with the earliest estimated arrival (by gate levels and
distance), may move every free pin of a net at once or to the complement of a new net behind an
inverter, gives a changed load its new function directly where that is cheaper, and leaves the
fan-in of the banks' chip enables and their clock gates' enables as it is, since rev B does not
change the enable function. Each patch gate takes the free spare of its master nearest to the mean
of all pins on its nets. A gate that drives three loads or more takes the stronger master of its
kind where the pool beside the arbiter keeps at least twice the patch's use of that master. An XOR
or XNOR gate takes the polarity that the pool has more room for, where a rev-A net gives one of its
inputs inverted. Rev-A gates that lose their loads stay in place with their outputs unloaded.
``flow/eco_slice.tcl`` rewires the spares and the moved pins, routes only the nets whose pins
change, and stops if any cell is added, removed, moved or resized. The top's script
(``flow/eco_top.tcl``) stops rather than change a cell.

A second simulation from other random words checks every load of the patched netlist. Where it
finds a load wrong, a move in that load's fan-in was missed by the signatures, and the patch is
made again with that fan-in left as it is.

A patch gate with six loads or more that takes no stronger master drives them through a spare BUFx4.
The two methods are compared below. Release 1.1 copied gates of the full library and placed new
cells. Release 1.2's figures are those of its second layout (``runs/revb_pool_2``). Its patch of 82
gates is two over the 80 expected, because the pool synthesis is built for a clock that it cannot
reach without complex gates, so the copied grant and select cones are eight to eleven gates deep
where a patch drawn by hand would gate rev A's own write-valid signal with three or four.

==========================  ====================================  ====================================
Figure                      Release 1.1 (new cells)               Release 1.2 (spare pool)
==========================  ====================================  ====================================
Slice gates                 95 added, 1 flop, 1 port buffer       82 spares wired (81 gates, 1 buffer)
Slice rev-A gates           47 removed, 7 resized                 24 left unloaded, none resized
Pins moved                  129                                   137
Nets routed again           not counted                           188
Top cells                   4 resized                             none
Cells added or moved        105 of 24,007 placed cells (0.437%)   0 of 23,958 (82 spares wired)
Base layers                 changed                               equal (``[frozen]`` base_layers)
==========================  ====================================  ====================================

The change has two consequences that rev A does not have, both derived in section 6.3. Dispatch is
held for one beat for each cycle in which a write loses its bank while the store is high, and a
write can wait for as long as both ports keep its bank busy, so rev B has no store latency bound of
its own. Neither can deadlock, and the write queue stays within four words.

16.1 Spare pool
---------------

The slice carries a pool of spare cells for a metal-only change, made after global placement and
before the scan chains are stitched (``flow/spare_pool.tcl``, settings in
``flow/tdq_slice.settings.tcl``). Its masters follow what the rev-B patch needs when mapped onto
them. The kit has no 2:1 mux, so a mux is an AOI22 and an inverter. Its counts are given below.

======================  =========  ======================  ==========================
Master                  Beside     South and combine       Use
                        arbiter    bands
======================  =========  ======================  ==========================
INVx1, INVx4            32, 20     4, 2                    inverters at two strengths
BUFx2, BUFx4            6, 4       2, 2                    buffers at two strengths
NAND2x1, NAND2x2        18, 8      4, 2                    with the strong one for
NOR2x1, NOR2x2          18, 8      4, 2                    the bank select nets
AND2x2, AND2x4          50, 12     4, 2
OR2x2                   36         4
XOR2x1, XNOR2x1         8, 8       2, 2
AOI21x1, OAI21x1        12, 18     4, 4
AOI22x1, OAI22x1        8, 6       4, 4                    a mux is an AOI22 and INV
HB1xp67                 8          4                       hold buffers
SDFHx1                  4          4                       the store's scan flop
TIELOx1                 36         8                       one for eight spares
======================  =========  ======================  ==========================

The gates are SLVT from release 1.3 on, and the hold buffers, flops and tie cells LVT. Rev B can
neither resize nor swap a cell, and at 1.1 GHz its patch on LVT spares missed setup by 62 ps on
release 1.2's layout, where nine spares took 324 ps of the failing path (``runs/gap_run_1``); a
shallower cone would need a change of rev A's frozen arbiter. The 324 SLVT gates count in the
slice's SLVT share (section 14.5). Release 1.3 also holds OR2x2 36 and AOI21 12 beside the arbiter
for the 17 and 5 of its patch, in place of 30 and 8, traded for 8 AND2x2 and 4 INVx1 (``runs/fast_grade_1``).
The near share lies within 15 um of the arbiter's ``read1_first`` flop, spread over
the free sites row by row and dealt a master at a time, and the banded share is split between the
south band and the combine band. That is 344 spares and 44 tie cells, 388 of the slice's 24,533
placed cells in release 1.3 (1.58%; the spares alone 1.40%). Placed cells are the standard cells of the routed
netlist as the sign-off counts them, and this count is the base of the pool's share. Legalization
moves a few spares over the box's edge; ``make revb-trial`` counts each master beside the arbiter
in the routed DEF and fails under twice the patch's need (``runs/revb_pool_2``, section 3). On the
sign-off workload the SLVT pool costs 4.03 uW of leakage at the power corner, against 0.42 uW for
release 1.2's LVT pool, and 14.1 uW in all with the clock power of its eight flops; its gates switch
nothing (1.0 GHz record run of the release 1.3 slice, power run's instance table). Every input is
tied low through the tie cell of its group, outputs are open, and the gates and tie cells keep dont_touch, so repair leaves them and the clock tree stage's sweep
of idle buffers passes them over. The rev-B script clears a spare's dont_touch while it rewires it.

Spare flops take the free clock net before the tree is built, so the tree builder puts them on
free-running leaves of the store band and never behind a clock gate. Their D input is tied low,
their scan enable is ``scan_en``, and they are stitched into the chains with the other flops. Each
stage of the rev-A flow writes the pool's count by master, and the flow stops where a count falls.

Rev A also repairs the paths whose ends rev B changes against a setup uncertainty of 150 ps at
their clock pins, in the flow only, which leaves about 120 ps for the patch. The ends are the banks'
address and write pins, the store's command and write queue registers and their head and entry
clock gates, ``commit``, ``fill_valid`` and the arbiter's ``read1_first`` (70 clock pins), the loads
of the grants whose function the patcher finds changed. The write queue's ``hold`` register, whose
input rev B also changes, has no reserve. Before rev A's layout is accepted, ``make revb-trial``
maps the patch onto its pool, routes it and times it at SS and FF on extracted parasitics, and
fails where setup or hold is missed. The top needs no spare for rev B, since rev A already times
the ``cmd_store_high`` broadcast (``make store-high-paths``), so it carries no pool.

17 RTL freeze
=============

RTL freeze is declared on the RTL of the signed-off slice. From it on, three things are frozen:

- the RTL, every file under ``rtl/``, as it stands in the commit "Read data zero outside reads, CTRL
  reload before dispatch, known last flags";
- the bus order of both levels, the pin lists of section 12.4 in the lane-major order of Interface,
  section 10;
- the outline of both levels, the die sizes of sections 12.1 and 12.3: the slice 54.054 x 246.24 um
  (13,310.3 um2), the top 539.730 x 273.51 um (147,621.6 um2).

The check ``make check-freeze``, part of CI, compares the RTL and the pin lists with a manifest of
their SHA-256 sums, and each level's sign-off configuration bounds its die width, height and area as
goals. A later change to any of them needs a reason from a report, a review finding or a failing
test, given in its commit message and in a record under ``runs/``, and renews the manifest in the
same commit. Rev B (section 16) leaves the frozen RTL as it is: it is a patch applied to a copy.

17.1 Changes after freeze
-------------------------

Release 1.1 changes the frozen RTL once. The SRAM wrappers ``tdq_sram_256x64`` and
``tdq_sram_64x21`` clock their macros through the new ``tdq_macro_clock_gate`` (section 11.1). The
reason is the power report of the release 1.0 sign-off run of the slice: of its 37.71 mW on the
sign-off workload, the five macros took 26.69 mW, each charged about 2.70 mW at its clock pin on
every edge, while a bank was enabled in 65.8% of cycles and the scale macro in 16.4%. The ungated
macro clocks also broke the rule of clock gating throughout. The ports, pin order and outline of
both levels do not change, and the manifest was renewed in the same commit.

Release 1.5 changes the frozen RTL a second time, in the top's dispatch path: the routing buffer and
take register of the descriptor engine, 16 pending-token entries with the commit index moved only by
a commit, eight release entries a port, and the STATUS pending field at [8:4]. The reason is the
workload run, which failed once it measured two-rank tokens of every size: one-block tokens took
4.250 cycles a block and two-block tokens 2.375 (runs/dispatch_rate_1). The ports, pin order and
outline of both levels do not change, and the manifest was renewed in the same commit.
