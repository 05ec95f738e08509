==================================
Header-rule stage: specification
==================================

1 Design
========

The header-rule stage classifies IPv4 headers against up to 4,096 rules and
returns every matching rule ID for each packet, in the order in which the
headers arrived. Each address field is looked up in its own four-level trie,
which gives up to four prefix labels. The crossproduct generator pairs the
source and destination labels into up to 16 probes and issues them on eight
probe lanes. A crossbar sends each probe to one of eight Bloom-filter banks,
chosen from its two label numbers. A bank rejects most probes in its counting
filter and verifies the rest against full rule entries. The hit collector
gathers the rule IDs of each packet and releases the results in arrival order.
A 32-bit APB port loads every table.

The design is built in ASAP7 at 1.0625 GHz in two levels, shown in the
following table. The plan's cell counts were first estimates. The counts as
built are sign-off's for the partition, measured on the layout of commit
``6b40119``, and those of the top floorplan note (section 9) for the top.
Sign-off's synthesized count leaves out buffers and ties, and both placed
counts leave out taps, end caps and fill.

========= ============== ============================== ================= ================== ===========
Level     Module         Instances                      Plan              As built           SRAM macros
========= ============== ============================== ================= ================== ===========
top       ``classifier`` 1                              18,000 of its own 26,179 synthesized 9
                                                                          41,738 placed
partition ``bloom_bank`` 8 (``u_bank0`` to ``u_bank7``) 22,000 each       8,445 synthesized  6 each
                                                                          11,706 placed
========= ============== ============================== ================= ================== ===========

The partition is hardened once and placed eight times without parameter
overrides. Its sizing parameter is the verify-queue depth ``VQ_DEPTH``, a
default parameter of ``bloom_bank`` taken from ``hrs_pkg::VQ_DEPTH``. The plan
allows 8 to 32 and takes the depth whose placed count comes nearest 22,000.
At the planned 16 the first placement gave 7,540 cells (run R01), so
``VQ_DEPTH`` is 32, the largest allowed. The routed partition then holds
11,706 placed standard cells, or 13,278 by the flow's count, which includes
1,572 taps and end caps.

The planned size of the partition is therefore corrected to about 12,000
placed cells, and that of the top to about 26,000 cells of its own at
synthesis and about 42,000 placed. Both levels are as large as their
function needs. No logic was added to approach the plan's figures, and none
was taken out to meet them. The sustained rate of section 6 holds at any
depth from 16 up.

The shared sizes of the design are listed below. All of them are constants of
the package ``hrs_pkg``.

=============== ======= ==================================================
Constant        Value   Use
=============== ======= ==================================================
``VQ_DEPTH``    32      verify-queue entries a bank, and the start value
                        of the crossbar's credit counter for that bank
``HIT_CREDITS`` 4       hit records a bank may send before a credit returns
``LANE_DEPTH``  4       entries of each lane FIFO, behind the lane register
``HOLD_DRAIN``  6       cycles from ``probe_hold`` at the bank's port to
                        the first control access to a counter SRAM
``TAGS``        32      packet tags (5 bits), so at most 32 packets in flight
=============== ======= ==================================================

1.1 Targets
-----------

The targets come from Header-rule stage: requirements and are summarized in
the following table. The files ``signoff/bloom_bank.limits.toml`` and
``signoff/classifier.limits.toml`` hold the specification's limits for the two
levels, and no target is relaxed.

=================================== ==============================================
Target                              Value
=================================== ==============================================
core clock ``clk``                  0.941 ns (1.0625 GHz)
APB clock ``pclk``                  10 ns, asynchronous to ``clk``
scan shift, both clocks             10 ns
uncertainty                         30 ps setup, 10 ps hold
corners                             SS 0.63 V 100 C with 5% OCV, hold also at FF
header I/O delay                    425 ps
result I/O delay                    375 ps
APB I/O delay                       5 ns
probe latency                       8 cycles, equal for every bank
sustained rate (workload run)       at most 4.0 cycles a packet
peak rate (peak run)                at most 2.0 cycles a packet
partition utilization               52% routed, within one percentage point
plain channels between partitions   at most 12 um
SLVT share                          at most 32% of cells at each level
static IR drop                      0.6% in the partition, 2.4% at the top
routing layers                      partition M1 to M5, top M1 to M7, M8 and M9
                                    for power
synthesis cell ceiling              44,000 a partition, 36,000 at the top
=================================== ==============================================

2 Units
=======

The top holds the units in the following table. Wrappers hide every kit cell
and macro, so no other unit names an SRAM, clock gate or synchronizer cell.

============================= ===================================================
Unit                          Function
============================= ===================================================
``apb_port``                  APB slave in the ``pclk`` domain, request and
                              acknowledge handshake to the core
``control_engine``            register file, command decoder, trie SRAM port,
                              bank control bus, table clear after reset
``top_header_port``           header input buffer of two entries,
                              ``hdr_ready``, packets in flight, the trie
                              pipeline step and the lookup result register
``trie_lookup``               ``u_trie_src`` and ``u_trie_dst``, four levels
                              behind one ``sram_2048x39`` each, one lookup a
                              cycle, one label per length group
``crossproduct_generator``    tag allocation, up to 16 label pairs, bank of
                              each pair, the eight lane FIFOs
                              (``dp_lane_fifo``)
``crossbar``                  per bank a round-robin arbiter over the lanes
                              (``dp_round_robin``), an 8:1 multiplexer and a
                              credit counter
``bank_link``                 ``u_link0`` to ``u_link7``, one register stage
                              each way between the crossbar and one bank
``hit_collector``             a record buffer of ``HIT_CREDITS`` entries for
                              each bank (``dp_record_fifo``), per-tag match
                              counts, the hit store, in-order release and the
                              result beat formatter
``filter_stats``              release 1.1, the three filter statistics counters
                              of section 10
============================= ===================================================

The partition holds the units in the following table.

==================== ========================================================
Unit                 Function
==================== ========================================================
``probe_hash``       three 12-bit filter hashes and one 8-bit index hash of
                     the 26-bit pair key
``counter_filter``   probe input port register, three counter SRAMs of
                     sixteen 4-bit counters a word, nibble select,
                     all-nonzero test, filter output port register
``verify_queue``     ``VQ_DEPTH`` entries holding passed probes, and a copy
                     of the head entry in a register for the rule compare
``verify_engine``    index lookup, then one bucket row a cycle from the two
                     rule SRAMs, two rules compared a cycle
``bank_control``     control bus slave, 128-bit staging register, counter
                     read-modify-write, SRAM writes, reads and clear
``hit_output``       hit FIFO of ``HIT_CREDITS`` + 1 = 5 entries toward the
                     collector, sent against hit credits
==================== ========================================================

The wrappers in the following table are the only modules that name kit cells
or macros.

====================== ============================================= ===========================
Wrapper                Ports                                         Contents
====================== ============================================= ===========================
``sram_256x64``        ``clk``, ``scan_mode``, ``ce``, ``we``,       ``fakeram_256x64``
                       ``addr[7:0]``, ``wdata[63:0]``,
                       ``rdata[63:0]``
``sram_256x128``       as above, 128-bit data                        ``fakeram_256x128``
``sram_2048x39``       as above, ``addr[10:0]``, 39-bit data         ``fakeram7_2048x39``
``regfile_64x64``      ``clk``, ``scan_mode``, ``read_enable``,      ``fakeregfile_64x64``
                       ``read_addr[5:0]``, ``read_data[63:0]``,
                       ``write_enable``, ``write_addr[5:0]``,
                       ``write_data[63:0]``, ``write_mask[63:0]``
``clock_gate``         ``clk``, ``enable``, ``test_enable``,         ``ICGx1_ASAP7_75t_R``
                       ``gated_clk``
``sync_2ff``           ``clk``, ``rst_n``, ``d``, ``q``, parameter   two flops, synchronous reset
                       ``RESET_VALUE`` (default 0)                   to ``RESET_VALUE``
``reset_sync``         ``clk``, ``rst_in_n``, ``scan_mode``,         one flop cleared
                       ``rst_out_n``                                 asynchronously, two plain
                                                                     flops, scan bypass in
                                                                     ``AO22x2_ASAP7_75t_R``
                                                                     and ``INVx1_ASAP7_75t_R``
====================== ============================================= ===========================

The SRAM wrappers force the chip enable low when ``scan_mode`` is 1, and the
register file's read and write clocks are both ``clk``. SRAM read data is
valid only in the cycle after a read, and the register that holds it must
capture it in that cycle, because the kit's model drives X while the chip
enable is low. The kit's fakeram model ORs write data into the stored word,
which sign-off corrects, and the project's own models write normally. The
kit's model of ``fakeregfile_64x64`` has ports that differ from its LEF, so
the project keeps its own model with ports ``rclk``, ``wclk``, ``ren_in``,
``raddr_in[5:0]``, ``rdata_out[63:0]``, ``wen_in``, ``waddr_in[5:0]``,
``wdata_in[63:0]`` and ``wmask_in[63:0]``, with the read registered as in the
fakerams.

Every SRAM input of the partition (chip enable, write enable, address and
write data) is driven from a register beside its wrapper, so a register
reaches each SRAM pin through one gate at most. The rule SRAMs' address is the
one input that can also come from an SRAM: the first row of a bucket is read
straight from the index SRAM's read data through one multiplexer, which keeps
the verify cost of section 6.1. The hit FIFO has one entry more than
``HIT_CREDITS`` for the row that waits at these registers, which keeps one
record a cycle under credit back-pressure.

2.1 Internal interfaces
-----------------------

The units of the top meet at the interfaces in the following table. All are
in the ``clk`` domain except the APB request, and a pulse is high for one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Interface
     - Signals and rules
   * - lookup result, header port to generator
     - ``lookup_valid``, ``lookup_src_label[4][13]``,
       ``lookup_src_label_valid[3:0]``, ``lookup_dst_label[4][13]``,
       ``lookup_dst_label_valid[3:0]``, ``lookup_src_port[15:0]``,
       ``lookup_dst_port[15:0]``, ``lookup_protocol[7:0]``,
       ``lookup_handle[15:0]`` from the result register of
       ``top_header_port``, answered by ``lookup_ready`` from a register of
       the generator. Label g is group g. Both tries step together on one
       ``advance`` and stall for any number of cycles without losing a
       lookup.
   * - trie table port, control to each trie
     - ``table_read[3:0]`` and ``table_write[3:0]`` (one-hot level),
       ``table_row[10:0]``, ``table_wdata[38:0]``, ``table_rdata[38:0]`` valid
       in the cycle after the read. Control has priority over lookups and
       holds ``table_busy`` high, which stops the trie pipeline, in every
       cycle in which it uses a trie SRAM.
   * - tag allocation, generator and collector
     - ``alloc_valid`` (pulse), ``alloc_tag[4:0]``, ``alloc_count[4:0]``
       (0 to 16 probes), ``alloc_handle[15:0]``, and ``release_valid``
       (pulse) when the oldest tag has sent its last beat.
   * - lanes, generator to crossbar
     - per lane ``lane_valid[l]``, ``lane_data[l][74:0]``,
       ``lane_bank[l][2:0]``, answered by ``lane_grant[l]`` (pulse, pops the
       lane head).
   * - crossbar to ``bank_link``
     - per bank ``xbar_probe_valid[b]``, ``xbar_probe_data[b][74:0]`` from the
       crossbar output register.
   * - ``bank_link`` to crossbar
     - ``link_probe_hold[b]``, ``link_credit_return[b]``,
       ``link_filter_valid[b]``, ``link_filter_pass[b]``,
       ``link_filter_tag[b][4:0]``.
   * - crossbar to collector
     - ``result_valid[b]``, ``result_pass[b]``, ``result_tag[b][4:0]`` from
       the filter result register.
   * - hits, ``bank_link`` and collector
     - ``link_hit_valid[b]``, ``link_hit_data[b]`` in, and
       ``collector_hit_credit[b]`` (pulse) out to ``bank_link``.
   * - APB request, ``apb_port`` and control
     - ``apb_req`` (level), ``apb_req_write``, ``apb_req_addr[15:0]``,
       ``apb_req_wdata[31:0]``, and back ``core_ack`` (level),
       ``core_ack_rdata[31:0]``, ``core_ack_error``. The receiving side
       synchronizes with ``sync_2ff``. Address and data are stable while
       ``apb_req`` is high, and read data and error while ``core_ack`` is high.
   * - bank control, control to ``bank_link``
     - ``ctl_valid[7:0]`` (one a bank), shared ``ctl_op``, ``ctl_addr`` and
       ``ctl_wdata``, and back ``ctl_done[7:0]`` and ``ctl_rdata[8][31:0]``.
   * - admission, control and collector to header input
     - ``stage_enable``, which is ``CTRL.ENABLE`` with the table clear ended,
       and ``packet_done``, the transfer of a beat with ``res_last``.
   * - filter statistics, control to ``filter_stats`` (release 1.1)
     - ``stats_write`` (pulse), ``stats_index[1:0]`` and the request's
       ``apb_req_wdata[31:0]``, and back ``stats_value[3][31:0]``.

3 Operation
===========

A header enters the two-entry input buffer of ``top_header_port`` when
``hdr_ready`` allows it, under the rules of the interface description,
section 1. The buffer lets ``hdr_ready`` come from a register and still take
a header every cycle. Both tries look up their address in
the same cycle and stall together, so their results stay aligned. The ports,
protocol and handle (56 bits) travel alongside the tries. A level is read
only when the entry above it has ``child_valid`` set, and level g gives the
label of length group g when its entry has ``label_valid`` set. Without
stalls, ``lookup_valid`` rises 5 cycles after the header transfer, with level
0 read from the head of the buffer and one level a cycle after it.

The crossproduct generator allocates the next tag, in order from 0 to 31 and
around again, and tells the collector how many probes the packet will issue
(0 to 16). It forms the pair of source group s and destination group d for
every pair of valid labels, with pair index p = 4s + d, and writes pair p
into lane p mod 8. Pairs 0 to 7 are written in one cycle and pairs 8 to 15 in
the next, and missing pairs are skipped.

Each bank has one round-robin arbiter over the lanes whose head probe targets
it. A lane head is granted when the bank's credit counter is above zero and
the bank's ``probe_hold``, as registered in ``bank_link``, is low. A lane head
that is not granted holds its lane. The credit counter starts at
``VQ_DEPTH``, falls by one at each grant, and rises by one for each negative
filter result and each ``credit_return`` pulse. A passed probe therefore
always finds room in the verify queue, and a bank needs no ready signal.

A bank tests every probe against three counters, one in each counter SRAM,
and the probe passes when all three are nonzero. A passed probe enters the
verify queue. The verify engine reads the index entry at the probe's index
hash and then the rows of the bucket it names, comparing both rules of a row
in one cycle. It sends one hit record for each row with a match, and the last
row always sends a record marked done. Records travel to the collector against
``HIT_CREDITS`` credits.

The collector counts, for each tag, the negative filter results and the done
records. The oldest tag is complete when that count equals the number of
probes issued. Its rule IDs are then read from the hit store, formatted into
one to three result beats, and the tag is released after its last beat has
been taken. A packet with no probes or no match still returns beat 0.

3.1 Probe pipeline
------------------

The probe latency is fixed at 8 cycles, from the lane register to the filter
result register, with the stages in the following table. Every bank has the
same stages, and ``bank_link`` holds exactly one register each way for every
signal, so the near banks keep the spine stages that the far banks need.

===== ============================================== ======================= ================
Cycle Register                                       Unit                    Place
===== ============================================== ======================= ================
0     lane register, arbitration in this cycle       generator, crossbar     centre of spine
1     crossbar output register                       ``crossbar``            centre of spine
2     outbound register                              ``bank_link``           spine band
3     input port register, hashes computed           ``bloom_bank``          at the pins
4     counter SRAM input registers, nibble select    ``bloom_bank``          beside the SRAMs
5     SRAM read, one-hot nibble select register      ``bloom_bank``          partition
6     output port register (``filter_*``)            ``bloom_bank``          at the pins
7     inbound register                               ``bank_link``           spine band
8     filter result register                         ``crossbar``            centre of spine
===== ============================================== ======================= ================

Inside the partition the probe takes 3 cycles from its input port register
(``u_filter.probe_q``) to the output port register, as follows.

* In cycle 3 the four hashes are formed from the input port register.
* At the start of cycle 4 the registers beside the counter SRAMs take the
  chip enable and the word address (hash bits 11:4,
  ``u_filter.sram_addr``), and ``u_filter.stage4_*`` take the nibble
  numbers (hash bits 3:0), the probe and the index hash.
* At the start of cycle 5 each SRAM captures that address in its own input
  register and its read data is out in the same cycle. ``u_filter.stage5_*``
  hold the nibble select one-hot, and the all-nonzero test is made in this
  cycle.
* At the start of cycle 6 the output port register takes the result, and a
  passed probe is written into the verify queue at the same edge.

The filter result register feeds the credit counters and the hit collector.
The interface description gives when a passed probe's records reach the
partition's hit port.

3.2 Control
-----------

Software writes the APB registers given in the interface description, and a
write to ``CMD`` runs one command. ``apb_port`` passes each access to the core
over the handshake of section 7.3, and ``control_engine`` executes it. Trie
commands use the trie table port, and bank commands use the bank control bus,
whose rules against running probes are given in the interface description.
A bank command is a sequence of bus operations, one at a time. A write stages
all four DATA words and then writes the row, a read reads the row and then
the four staging words, and a counter command stages its key in word 0 and
then adds or removes it.

After every core reset the control engine clears the eight trie SRAMs (2,048
words each, in parallel) and sends ``CLEAR`` to every bank at once, which
zeroes the 256 rows of each of the bank's six SRAMs. ``STATUS.CLEAR_BUSY`` is
1 until both have ended.

4 Data formats
==============

4.1 Header
----------

A header has the fields in the following table.

========= ==========================
Bits      Field
========= ==========================
119:104   packet handle
103:72    source IPv4 address
71:40     destination IPv4 address
39:24     source port
23:8      destination port
7:0       protocol
========= ==========================

4.2 Labels and tries
--------------------

A label is 13 bits, ``{group[1:0], number[10:0]}``, and group g is the trie
level that holds it. The length groups are listed below.

===== ===========================
Group Prefix lengths
===== ===========================
0     0 to 11
1     12 to 18
2     19 to 25
3     26 to 32
===== ===========================

Each field has four SRAMs of 2048 x 39 bits, one a level, with strides of 11,
7, 7 and 7 bits. A word holds two trie entries in the format below. Bits 38:36
of a word are zero.

========= ========================================
Bits      Field
========= ========================================
17        ``child_valid``
16:12     ``child_node``
11        ``label_valid``
10:0      ``label_number``
========= ========================================

The entry whose index has bit 0 clear is in word bits 17:0, and the entry
with index bit 0 set is in bits 35:18. For an address a, the walk reads the
words in the following table, where n1 to n3 are the child nodes of the level
above.

===== ================= =============== ============
Level Index             Word            Entry select
===== ================= =============== ============
0     a[31:21]          a[31:22]        a[21]
1     a[20:14]          {n1, a[20:15]}  a[14]
2     a[13:7]           {n2, a[13:8]}   a[7]
3     a[6:0]            {n3, a[6:1]}    a[0]
===== ================= =============== ============

Words 1,024 to 2,047 of level 0 are unused. A lower level has 32 nodes of
128 entries. Each entry carries the label of the longest prefix of its group
that covers it, so a shorter prefix of the same group is hidden. The rule
compiler therefore copies each rule of a hidden prefix, with its own rule ID,
under every longer label of that group that covers it.

4.3 Probe
---------

A probe has the fields in the following table.

======= ===============================================
Bits    Field
======= ===============================================
74:62   source label
61:49   destination label
48:33   source port
32:17   destination port
16:9    protocol
8:4     tag
3:0     pair index (source group x 4 + destination group)
======= ===============================================

The pair key is the 26 bits ``{source label, destination label}``, probe bits
74:49. The bank of a pair is (source label[2:0] + destination label[2:0]) mod
8, taken from the low bits of the two label numbers.

4.4 Hashes
----------

All four hashes are of the H3 class. A hash is the XOR of the constants C[i]
for every key bit i that is 1, with key bit 0 being destination label bit 0.
Filter hash k (k = 0, 1, 2) is 12 bits and addresses counter SRAM k only.
Bits 11:4 select the word and bits 3:0 the nibble, with nibble j in word bits
4j+3:4j. The index hash is 8 bits and selects the index word. The constants
are listed below in hexadecimal.

=== ================ ================ ================ ==============
i   ``FILTER_HASH0`` ``FILTER_HASH1`` ``FILTER_HASH2`` ``INDEX_HASH``
=== ================ ================ ================ ==============
0   63a              66e              1aa              cf
1   4ab              eae              f7a              42
2   3ac              b2b              f94              05
3   626              2c8              a8a              19
4   baf              022              2a0              0c
5   123              f2f              64d              4b
6   01a              40c              dc0              b3
7   a71              de3              f9d              df
8   f6c              8ed              5fe              e1
9   191              38c              e49              7c
10  a5d              168              34c              45
11  f31              87b              8dc              fb
12  e18              ba2              a8e              50
13  23e              589              de0              51
14  6bc              a99              2b9              67
15  2d2              bd6              706              70
16  fef              539              fb2              78
17  751              7a7              f30              c9
18  422              f9f              229              04
19  49d              9f2              64a              f8
20  972              855              860              43
21  94f              4fe              41c              0c
22  4db              991              2df              b4
23  3d9              015              73c              48
24  e6f              9b8              9b7              73
25  239              520              762              cb
=== ================ ================ ================ ==============

4.5 Bank tables
---------------

Each bank holds six SRAMs, addressed on the control bus by the target codes
in the following table.

======= ======================================= ====================================
Target  SRAM                                    Content
======= ======================================= ====================================
0, 1, 2 counter SRAM 0 to 2, ``fakeram_256x64`` sixteen 4-bit counters a word
3       index SRAM, ``fakeram_256x64``          index entry at word = index hash
4       rule SRAM 0, ``fakeram_256x128``        first rule entry of row r
5       rule SRAM 1, ``fakeram_256x128``        second rule entry of row r
6, 7    none                                    no effect, refused on the APB
======= ======================================= ====================================

An index entry is a 64-bit word with ``first_row`` in bits 7:0 and
``row_count`` (0 to 16) in bits 12:8. The other bits are zero. A bucket is
the rows ``first_row`` to ``first_row + row_count - 1``, without wrap, so
``first_row + row_count`` must not exceed 256. A row count of 0 is an empty
bucket.

Rows are matched on the label pair, so a rule entry of another pair in a
bucket's rows never matches. A bucket of an odd number of rule entries can
therefore share its last row with the first entry of the next bucket, and the
rule compiler places odd buckets back to back in this way. No bucket then
needs more than half its entries, rounded up, in rows.

A rule entry is 128 bits with the fields in the following table.

======== =============================================
Bits     Field
======== =============================================
12:0     source label
25:13    destination label
41:26    source port low
57:42    source port high
73:58    destination port low
89:74    destination port high
97:90    protocol
98       protocol wildcard (1 = any protocol)
110:99   rule ID
111      valid
127:112  zero
======== =============================================

A probe matches a rule entry when the entry is valid, both labels equal the
probe's, the source port lies from low to high inclusive, the destination
port likewise, and the wildcard is set or the protocols are equal.

Counters are 4 bits and saturate at 15. ``COUNTER_ADD`` increments the three
counters of a key and ``COUNTER_REMOVE`` decrements them. A counter at 15 is
never decremented, and a counter at 0 is not decremented. Hash k always
addresses SRAM k, so the three counters of a key are always distinct.

4.6 Hit record
--------------

A hit record has the fields in the following table.

====== ==================================================
Bits   Field
====== ==================================================
31     done (last record of this probe's verify)
30:29  ``id_count`` (0, 1 or 2)
28:24  tag
23:12  second rule ID, valid when ``id_count`` is 2
11:0   first rule ID, valid when ``id_count`` is 1 or 2
====== ==================================================

The verify engine sends one record for each bucket row with at least one
match. The last row, or the index lookup for an empty bucket, always sends a
record with done set, which carries that row's matches and may have an
``id_count`` of 0. A passed probe thus sends at least one record and exactly
one with done set. When only the second rule of a row matches, its ID goes in
the first ID field.

4.7 Hit store
-------------

The hit store is one ``fakeregfile_64x64`` with a bit write mask. Tag t owns
words 2t and 2t+1, and rule ID slot s (0 to 9) lies in word 2t + s/5 at bits
12(s mod 5)+11 to 12(s mod 5). The collector keeps a match count n (0 to 10)
and an overflow flag for each tag. A record with k IDs fills slots n to
n+k-1. An ID beyond slot 9 sets the overflow flag and is dropped, and the
count stays at 10. A two-ID record that starts at slot 4 crosses the word
boundary, so it is written in two successive cycles, one word each. Only
written slots are read back, and the formatter zeroes the unused ones.

4.8 Result beats
----------------

A packet returns one to three beats with the fields in the following table.
Beat k of a packet carries k in bits 63:62, so a receiver can find the start
of a packet after a reset.

==== ======= ======================================================
Beat Bits    Field
==== ======= ======================================================
all  63:62   beat number (0, 1, 2)
0    61:46   packet handle
0    45:42   match count (0 to 10)
0    41      overflow (an eleventh or later ID was dropped)
0    40:36   zero
0    35:0    IDs 0 to 2, ID k at bits 12k+11:12k, unused IDs zero
1    61:48   zero
1    47:0    IDs 3 to 6, ID 3+k at bits 12k+11:12k, unused IDs zero
2    61:36   zero
2    35:0    IDs 7 to 9, ID 7+k at bits 12k+11:12k, unused IDs zero
==== ======= ======================================================

A packet with a count up to 3 has one beat, up to 7 two beats, and three
beats otherwise. ``res_last`` is high on the final beat. The order of IDs
within a packet is free, and packets leave in header arrival order.

5 Capacities
============

The table limits are given below. The rule compiler rejects a rule set that
exceeds any of them and reports the load of every bank.

======================================= =============================================
Table                                   Limit
======================================= =============================================
trie level 0, per field                 2,048 entries (1,024 words)
trie levels 1 to 3, per field           32 nodes of 128 entries, so 32 subtries a level
labels, per field and group             2,048 label numbers
rule entries, per bank                  512 (256 rows of two)
rule entries, in all                    4,096, copies of hidden prefixes included
crossproducts, per bank                 1,024
crossproducts, in all                   8,192
index buckets, per bank                 256
bucket size, format limit               16 rows (32 rule entries)
bucket size, for the sustained rate     3 rows (6 rule entries)
packets in flight                       32
matches reported a packet               10, an eleventh sets the overflow flag
======================================= =============================================

All rules of one label pair lie in the bucket of its index hash, together with
the rules of any pair whose key hashes to the same bucket. The compiler
assigns label numbers so that rule entries and crossproducts are balanced
over the banks and the probes of common label sets are spread over them.
Full capacity in every bank is reached when the numbering can balance the
pairs, and the compiler reports larger buckets and fuller banks.

6 Throughput
============

6.1 Sustained rate
------------------

The sustained rate is one packet every 4 cycles (265 Mpps) for traffic from
many flows with 16 crossproducts a packet and about 1% of probes passing the
filter without a match. It holds while every shared resource has at most 4
cycles of work a packet on average. The following table compares each
resource with the workload.

============================== ========================== =========================================
Resource                       Capacity in 4 cycles       Workload demand a packet
============================== ========================== =========================================
lanes, one grant a cycle each  32 probes                  16 probes
one bank's filter              4 probes                   2 on average
one bank's verify engine       4 cycles                   3 cycles (hot pair) + false positives
hit store write port           4 store cycles             records, plus one for a split record
one bank's hit credits         about 2.3 records          at most 2 records
result port                    4 beats                    1 to 3 beats
crossproduct generator         2 packets                  1 packet
============================== ========================== =========================================

A passed probe costs the verify engine one cycle for the index and one cycle
for each row of its bucket, and the index read of the next probe overlaps the
last row. Probes back to back therefore cost one cycle a row, and an empty
bucket costs one cycle. In the workload every packet matches one label pair
whose bucket has 3 rows, which takes 3 of the 4 cycles of that pair's bank.
The false positives come to 16 x 1% = 0.16 probes a packet, or 0.02 a packet
in each bank, at up to 3 cycles each. A bucket of 4 rows would fill the bank's
4 cycles by itself and leave no room for the false positives, so its queue
would grow. The largest bucket for the sustained rate is therefore 3 rows.

The hit store takes one record a cycle, and a two-ID record that starts at
slot 4 takes a second cycle. Every passed probe sends at least one record, so
the false positives add 0.16 records a packet that carry no ID. Up to 8
matches a packet fit in four two-ID records, but the third of them starts at
slot 4 and is split, so a packet of 8 matches takes five store cycles and a
packet of 6 matches in three records takes four. The sustained rate therefore
holds for 8 matches a packet only while other packets bring fewer records and
the average stays at four store cycles. Traffic in which every packet brings
8 matches runs at 5 cycles a packet, and in general a packet that brings r
records costs at least r cycles.

A hit credit returns about seven cycles after its record leaves the bank,
through the bank's port register, ``bank_link`` inbound, the collector's
input buffer and credit pulse, ``bank_link`` outbound and the bank's credit
register. Four credits therefore let one bank send about four records in
seven cycles, or 2.3 records a packet. The bank of the hot pair must send at
most two records a packet. The last row of a bucket always sends a record, so
the hot pair's matches lie in its last row and at most one other.

Traffic from many flows spreads its probes over the banks at random. A lane
whose head waits for a busy bank holds every probe behind it, and the crossbar
saturates near 4.9 probes a cycle, about 3.3 cycles a packet. This is inside
the 4-cycle budget. A credit spent at a grant returns with a negative result
about 9 cycles later, so a bank that receives 2 probes every 4 cycles holds
about 5 credits in flight, and the rest of ``VQ_DEPTH`` is left for passed
probes.

6.2 Peak rate
-------------

The peak rate is one packet every 2 cycles. It holds when the 8 probes of each
half packet (pairs 0 to 7 and pairs 8 to 15) go to 8 distinct banks, because
every lane head is then granted in the cycle it arrives and every bank takes
one probe a cycle. The label numbering arranges this for a full label set.
With destination label numbers of groups 0 to 3 whose low three bits are four
consecutive values mod 8 (for example 0, 1, 2 and 3), and source label
numbers of groups 0 and 1 whose low bits differ by 4, as do those of groups 2
and 3, each half packet covers all 8 banks.

At one probe a cycle, a bank needs a credit for each of the 9 cycles from a
grant to the return of its negative result, which ``VQ_DEPTH`` = 32 covers
with 23 entries left for passed probes, and a depth below 9 does not. The
same budget as in section 6.1 applies with 2 cycles in place of 4. The
generator writes a packet in 2 cycles, and a peak packet must bring at most
two hit-store cycles and at most two result beats (7 matches). The lane depth
of 4 with the lane register covers the peak run's bursts.

6.3 Other label sets
--------------------

Each bank takes at most one probe a cycle, so a packet with m probes in its
busiest bank costs at least m cycles. Sixteen hashed probes fall two to a bank
in only about 0.03% of label sets, and about 31% of sets put five or more
probes in one bank. A single flow repeated with such a set runs at five cycles
a packet or more. The sustained rate is stated for many flows, and the peak
rate for numbered full label sets.

6.4 Filter false-positive rate
------------------------------

Each counter SRAM holds 4,096 counters, and each hash has its own SRAM, so a
bank full at n = 1,024 crossproducts loads every SRAM at n/m = 1,024/4,096 =
0.25, with 12 counters for each crossproduct in all. With k = 3 hashes the
false-positive rate at full balanced load is::

    p = (1 - exp(-n/m))^k = (1 - exp(-0.25))^3 = 0.2212^3 = 0.0108

This is about 1.1%, and an unbalanced fullest bank reaches 1.2% to 1.3%. The
1% of the sustained target is a property of the workload's traffic, and
balanced numbering keeps each bank at or below 1,024 crossproducts. At this
load a counter reaches its saturation value of 15 with negligible
probability.

6.5 Measured rates
------------------

The top testbench measures a rate with ``hdr_valid`` held high and
``res_ready`` high. It notes the cycle in which each packet's beat with
``res_last`` is taken and fits a least-squares line to that cycle against the
result's number. The fit runs from the 200th result (from the end of the
first quarter in a run of 400 results or fewer) to the last result taken
while headers are still being accepted, which leaves out the start and the
drain. The slope is the rate, because results leave in bursts that would
make a two-point figure depend on where the window ends. A run fails when
its rate, as printed to three decimals, exceeds its limit.

At the peak rate a header is taken exactly every 2 cycles, while results
leave up to 3 cycles before or after the 2-cycle line. Over a window of
about 300 results that scatter moved the slope by as much as 0.007, so the
peak run needs a window of at least 1,500 results and fails with a shorter
one.

The rates of the following table were measured on the RTL of commit
``0dc8dbb`` with the testbench of commit ``7b02aeb``, and the partition's on
the RTL of commit ``6b40119``.

============================= ============================= ======= =========
Run                           Figure                        Limit   Measured
============================= ============================= ======= =========
``classifier_tb`` workload    ``cycles_per_packet``         4.0     3.524
``classifier_tb`` peak        ``peak_cycles_per_packet``    2.0     2.000
``classifier_tb`` matches     ``matches_cycles_per_packet`` none    20.654
``bloom_bank_tb`` workload    ``bank_probes_per_cycle``     none    1.00
============================= ============================= ======= =========

The matches case brings about 18.7 hit records a packet, because every one
of its 12.6 probes a packet passes the filter and sends a done record besides
its matches, and the hit store takes one record a cycle. Its rate of about 20.7 cycles a packet is therefore set by the
hit store, as section 6.1 states, and it has no limit.

7 Clocks, resets and modes
==========================

7.1 Clocks and corners
----------------------

The design has two clocks, which are asynchronous to each other, as shown in
the following table.

========= ========== ================= ============= ===============================
Clock     Port       Functional period Shift period  Domain
========= ========== ================= ============= ===============================
``clk``   ``clk``    0.941 ns          10 ns         everything but the APB slave
``pclk``  ``pclk``   10 ns             10 ns         ``apb_port``
========= ========== ================= ============= ===============================

Setup uncertainty is 30 ps and hold uncertainty 10 ps, with 5% on-chip
variation, early and late, on cells and nets. Timing closes at SS (0.63 V,
100 C), and hold also closes at FF. The only data crossing between the
clocks is the APB handshake, and the core reset also reaches a flop chain in
the ``pclk`` domain (section 7.3). The fakeram pins are on the left edge on
M4 and need about 50 ps of hold at every corner. The SRAM Liberty is
typical-only, so this and every other SRAM timing figure is an estimate.

7.2 Modes
---------

The two modes are ``func`` (``scan_en`` and ``scan_mode`` at 0) and ``shift``
(both at 1). In ``shift``, ``scan_mode`` bypasses both reset synchronizers and
holds every SRAM chip enable low. Full scan uses the kit's scan flops, which
are swapped in after the floorplan and stitched by location. The clock gates
are the kit's integrated clock gate with its test enable on ``scan_en``.
Chains stay inside one level and one clock domain, so no lockup latch is
needed. The top's nine chains are listed below.

========= ===========================================================
Chain     Contents
========= ===========================================================
0 to 3    bank chains 0 to 3, threaded from ``u_bank0`` to ``u_bank7``
4 to 7    top chains in the ``clk`` domain
8         top chain in the ``pclk`` domain
========= ===========================================================

In the RTL, ``scan_out[3:0]`` is ``u_bank7.scan_out``, the other bits are tied
to 0, and the partition ties its own ``scan_out`` to 0. The chains are
stitched in the layout.

7.3 Resets
----------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes
through a ``reset_sync``, whose first flop is cleared asynchronously by the
pin and whose two plain flops follow it. The synchronized core reset
``core_rst_n`` is therefore both asserted and released on ``clk`` edges, and
``hdr_ready`` and ``res_valid`` change only on ``clk`` edges. Apart from the
synchronizer chains and the handshake registers below, every register at
both levels has a synchronous reset, because ASAP7 scan flops have no
asynchronous reset.
Clock gate enables are forced on while their domain is in reset, so every
gated register is reset.

The banks receive ``core_rst_n`` on their ``rst_n`` pin, which goes straight
into one register of the partition. Its output resets the rest of the
partition one cycle after the pin, except the five strobes at the ports,
which also clear straight from the pin and so fall together with the top's
registers (interface description, section 2). The ``CLEAR`` that the control
engine sends after a reset reaches a bank one cycle after the bank has left
reset.

Each access crosses to the core by a four-phase handshake of levels through
``sync_2ff`` synchronizers. ``apb_port`` latches the address, direction and
data and raises ``req``. The core executes the access, registers its read
data and error, and raises ``ack``. ``apb_port`` completes the access and
drops ``req``, and the core drops ``ack`` when it sees ``req`` low.
``apb_port`` never raises ``req`` while its synchronized ``ack`` is high.
Address, direction and data are loaded only as ``req`` rises, and read data
and error only as the core takes a request. These registers have no reset,
so a reset of one domain never changes them under the other. Address and
data are therefore stable while the core's synchronized ``req`` is high, and
read data and error while the synchronized ``ack`` of ``apb_port`` is high.

Four rules keep the handshake correct when one side is reset.

* ``apb_port`` catches even a short core reset with its own chain in the
  ``pclk`` domain, a flop cleared asynchronously by ``rst_n`` followed by two
  plain flops. While the chain's output is low, a pending access ends with
  ``apb_pslverr``, ``req`` drops, and new accesses complete with
  ``apb_pslverr`` after one wait state. An access that completes before the
  chain has seen the reset is served with the core's answer, which the reset
  left in place.
* After a core reset, the core takes no request until it has seen a
  registered copy of that chain's output, passed through a synchronizer,
  low and then high again. After an access, it takes no new request until
  it has seen its synchronized ``req`` low, at any edge since it took the
  access. Neither rule needs two synchronized levels at the same ``clk``
  edge: the synchronizers of ``req`` and of the copy resolve independently,
  and ``apb_port`` may raise ``req`` at the ``pclk`` edge at which the copy
  rises. A short core reset ends in the core within eight ``clk`` cycles,
  while the chain sees it only at the second or third ``pclk`` edge, and
  ``apb_port`` can raise ``req`` in between for an access that it then ends
  with ``apb_pslverr``. ``apb_port`` holds ``req`` low in every ``pclk``
  cycle in which the copy is low, so such a request has fallen before the
  copy rises again, and any request that the core sees after that was
  raised once ``apb_port`` had left the reset. The copy stays low until the
  fourth or fifth ``pclk`` edge after ``rst_n`` rises, which the core sees.
  If ``pclk`` is stopped through the reset, the chain catches the reset
  only once ``pclk`` runs again, and the core waits until then.
* ``apb_port`` completes an access only in its access phase. A master that
  presetn resets ends the access phase without completion two or three
  ``pclk`` edges before ``apb_port`` enters its own reset, and ``apb_port``
  then drops ``req`` at once, so the acknowledge of that access completes
  nothing.
* If the synchronized ``req`` falls while the core is executing a command,
  as it does after an APB reset, the core finishes the command without
  raising ``ack`` and returns to idle.

The rules rely on a ``pclk`` period of more than four ``clk`` periods, and
the rated periods give 10.6. The copy's low after a short core reset begins
at the third or fourth ``pclk`` edge after ``rst_n`` falls and lasts at
least one ``pclk`` cycle, and the core sees it because the ``pclk`` period
is more than three ``clk`` periods. An APB reset clears the synchronizer of ``ack`` in ``apb_port``,
which samples ``ack`` again one ``pclk`` period after its reset has dropped
``req``. The core drops ``ack`` at most four ``clk`` edges after ``req``
falls, so with more than four ``clk`` periods that sample can't catch the
acknowledge of the abandoned access.

The second rule also relies on ``rst_n`` staying high for at least five
rising ``pclk`` edges between two pulses (interface description, section
6.1). The chain's output rises at the third or fourth ``pclk`` edge after
``rst_n`` rises, and the copy at the fourth or fifth. A later pulse ends in
the core within a few ``clk`` cycles, and if the copy still shows the
earlier reset then, the core counts that low as its own. ``apb_port`` may
have left the earlier reset before it sees the later one, and a request
that it raises in that gap is taken by the core and then ended with
``apb_pslverr``, so a write that ends with ``apb_pslverr`` takes effect.
After five edges the copy has risen, at the latest at the edge after which
the later pulse falls. The core leaves that reset at least three ``clk``
cycles after the pulse ends, so it samples the copy high first, and the low
that it sees next is the later reset's. With a chain that resolves late this
margin is about three ``clk`` cycles, and four edges are not enough. Because
the limit counts edges, a stopped ``pclk`` only delays the second pulse.

A core reset discards everything in flight, clears every table, clears
``CTRL.ENABLE`` and sets ``STATUS.CORE_RESET``. A result packet may end
without ``res_last``. An APB reset returns the slave to idle, and the core
finishes any command that it has already taken. The interface description
gives what each reset alone does at the ports.

8 Floorplan
===========

8.1 Outline
-----------

The outline is an east-west strip of about 4:1 between the flow tracker to
the north and the content-inspection cluster to the south. Its height is two
partitions and the spine band, and the 4:1 aspect sets its width. The plan's
first estimate was 2 x 95 + 25 = 215 um by 860 um, for partitions of about
125 um by 95 um. As built, the partition is 93.852 um by 110.430 um and the
spine band 24.84 um, so the height is 2 x 110.430 + 24.84 = 245.700 um and the
die is 982.476 um wide, 4.00:1, after the macro origins are snapped to the
site and track grids. The top floorplan note (Header-rule stage: top
floorplan and flow, section 2) derives these widths. From west to east the die
holds the columns in the following table.

===================== =============================== ============== ===========
Column                Contents                        Plan           As built
===================== =============================== ============== ===========
bank column 0         ``u_bank0`` north, ``u_bank7``  120 to 130 um  93.852 um
                      south
plain channel         nothing                         at most 12 um  11.988 um
bank column 1         ``u_bank1`` north, ``u_bank6``  120 to 130 um  93.852 um
                      south
keep-out              routing only                                   12.000 um
source trie strip     two SRAM pairs, pin channels                   151.320 um
logic column          top logic, hit store                           256.582 um
destination trie      mirror of the source strip                     151.320 um
strip
keep-out              routing only                                   12.000 um
bank column 2         ``u_bank2`` north, ``u_bank5``  120 to 130 um  93.852 um
                      south
plain channel         nothing                         at most 12 um  11.988 um
bank column 3         ``u_bank3`` north, ``u_bank4``  120 to 130 um  93.852 um
                      south
===================== =============================== ============== ===========

Each column holds a mirrored pair. The north partition is placed R0 with its
pins on its south edge, and the south partition is placed MX so that its pins
face north. The banks are numbered east along the north row and back west
along the south row, so that the bank scan chains start and end in column 0
beside the scan pins. The partitions came out narrower than planned, and the
plain channels may not take up the difference, so the centre block between
bank columns 1 and 2, which the plan gave about 316 um, takes the width that
the aspect ratio leaves. A horizontal spine band runs between the
two rows for the whole length. It carries the ``bank_link`` registers, the
control bus, scan and the clock trunk.

8.2 Centre block
----------------

The 2048x39 SRAMs are 20.33 um wide and 166.6 um tall and cannot be turned,
so they stand in the centre block rather than in the spine. The source trie
strip is on the west side of the block, the destination trie strip on the
east side, and a logic column lies between them. Trie SRAMs stand in pairs
that face a shared pin channel of 30 um, which also holds that level's logic
and the repeaters of the buses that cross the strip.

The header pins sit at the middle of the north edge over the logic column,
and the header bus drops into it there. The crossproduct generator, the lanes
and the crossbar sit where the logic column meets the spine band. The hit
collector, the hit store and the result formatter sit at the south end, under
the result pins at the middle of the south edge. The request buses, eight of
76 bits, reach the bank columns over the trie strips and along the spine
band. ``apb_port`` sits at the west end of the spine band, near the APB and
scan pins on the west edge. ``clk`` enters at the middle of the north edge,
so the tree is symmetric east and west.

8.3 Partition
-------------

The plan estimated the partition at about 120 um to 130 um by 95 um. As
built it is 93.852 um by 110.430 um, with a core of 91.692 um by 108.270 um.
Its six SRAMs stand in four columns of 16.72 um with their tops on one line.
The counter SRAMs and the index SRAM are stacked in the two west columns
around a counter channel of 8.64 um, nearest the probe pins, and the rule
SRAMs stand in the two east columns around a verify channel of 15.09 um,
which holds the verify logic. A south band of 20.2 um under the stacks and a
north band of 2.97 um above them carry the wires that must pass the SRAMs.
All 211 signal pins are on the south edge, which faces the spine. The
partition's floorplan note (bloom_bank partition: floorplan and layout,
sections 2 to 4) gives the SRAM positions, the bands and the pin groups.

The port budgets of the partition are derived from the top floorplan, given
in its constraints as a share of the period, and must hold at every placed
instance in both orientations. Partitions route on M1 to M5 and the top on
M1 to M7. M8 and M9 carry only power, and the top reaches the partitions' M5
supply pins through M6 and M7 straps.

8.4 Utilization and sizing
--------------------------

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core area less the SRAM footprints. The target is 52% in
the routed partition. A routed figure can't be set exactly, and the
requirement names a value rather than a bound, so 52% is met within one
percentage point either way. The partition is sized from its placed area plus
the growth that scan, hold repair and the clock tree add. The plan's first
estimate and the partition as built are compared in the following table. The
figures as built were measured on the layout of commit ``6b40119`` (run R02).

=============================================== ================= =================
Quantity                                        Plan              As built
=============================================== ================= =================
outline                                         130 x 95 um       93.852 x 110.430 um
core                                            12,350 um2        9,927.5 um2
four ``fakeram_256x64``, 16.72 x 42.0 um each   2,809 um2         2,809 um2
two ``fakeram_256x128``, 16.72 x 84.0 um each   2,809 um2         2,809 um2
core less SRAM footprints                       6,732 um2         4,309.6 um2
standard cells at 52%                           3,501 um2         2,241 um2
standard cells after placement                                    2,046.7 um2
standard cells routed                                             2,272.7 um2
utilization routed                              52%               52.7%
placed standard cells                           22,000            11,706
hold buffers                                    about 2,860       1,614
=============================================== ================= =================

The SRAMs cover 54% of the partition as built. The clock tree, hold repair
at the SRAM inputs and repair on the global routes added 226 um2 to the
placed cells, and the outline was set on the site and row grids for that
routed area and for the wires past the SRAMs. Most hold buffers stand at the
SRAM inputs, because the fakeram inputs need about 50 ps of hold at every
corner. That figure comes from the typical-only SRAM Liberty, so the hold
buffer count is an estimate. The top has 558 SRAM inputs (eight 2048x39
SRAMs and the hit store), for which the plan expected about 2,790 hold
buffers. The routed top holds 3,454 (top floorplan note, section 9).

8.5 Power and IR drop
---------------------

The static IR-drop limit of 3% per rail is shared out as 0.6% inside the
partition and 2.4% at the top, because the drops of the two levels add. The
stated SRAM powers are the specification's assumptions for the analysis, and
the densities they give over the outlines as built are derived in the
following table.

=============================================== ======== ============ ==========
Area                                            Power    Area         Density
=============================================== ======== ============ ==========
die, 32 x 5, 16 x 8, 8 x 10 and 6 mW            374 mW   0.2414 mm2   1.5 W/mm2
partition, 4 x 5 and 2 x 8 mW                   36 mW    0.01036 mm2  3.5 W/mm2
=============================================== ======== ============ ==========

The plan scaled such densities from measured ASAP7 tops to 2.4% to 4.9% of
drop at the top and far less than 1% in the partition, which set the split.
The top therefore has a dense M8 and M9 mesh fed by bumps over its area. As
built they form a checkerboard of 35 by 9 at a pitch of 28 um, with 158 VDD
and 157 VSS bumps (Header-rule stage: top floorplan and flow, section 5.2).
The sign-off drops of both levels in run R14 (commit ``4f2d18f``) are listed
in the following table. The top's run takes each partition as a load of the
57.96 mW of its own run. Both rest on the stated SRAM powers and the
typical-only SRAM Liberty, so they are estimates.

=============== ========================= ============ ============ =====
Level           Run                       VDD          VSS          Limit
=============== ========================= ============ ============ =====
partition       R14, sign-off, workload   0.157%       0.163%       0.6%
top             R14, sign-off, workload   2.00%        2.02%        2.4%
=============== ========================= ============ ============ =====

9 Verification
==============

9.1 Reference model
-------------------

A Python reference model comes before the RTL. It holds the rule compiler,
which builds the tries, counters, index and rule tables from a rule set,
numbers the labels, reports bank and bucket loads, and rejects a set that
does not fit. Its classifier is checked against a brute-force match of the
rules. ``make model`` runs the model's own checks, which cover the following:

* the hashes against the constants of ``hrs_pkg``, and the trie word layout
  and subtrie limit,
* hidden prefixes and their copies, a full rule set balanced over the banks,
  the rejection of sets over the entry, crossproduct, row and bucket
  limits, the fallback to free numbering,
  buckets of odd size sharing rows, and full label sets spread over the banks,
* the filter's false-positive rate at full balanced load and at full rule
  load, and counter saturation,
* the table classifier against the brute-force matcher, with a wrong rule ID,
  counter, index entry, trie word or expectation each seen to fail,
* the APB load images, and the committed cases regenerated and compared.

The model writes each test case into ``tests/cases/<case>/`` as the files in
the following table, one hexadecimal word a line.

==================== ===== ==========================================================
File                 Width Content
==================== ===== ==========================================================
``counts.hex``       32    line 0 the number of APB writes, line 1 the number of
                           packets, line 2 the number of update writes (0 if none),
                           line 3 the packet index at which the update starts
``apb.hex``          48    table load as ``{paddr[15:0], pwdata[31:0]}``, writes
                           only, ending with ``CTRL.ENABLE`` = 1
``packets.hex``      120   headers in arrival order
``expected.hex``     192   per packet ``{handle[15:0], count[7:0], overflow[7:0]}``
                           and ten 12-bit IDs zero-extended to 16 bits, ID 0
                           most significant, sorted ascending, unused slots
                           ``16'hffff``
``matchset.hex``     256   optional, per packet all its matching IDs, 16 IDs of
                           16 bits, ID 0 most significant, sorted ascending,
                           padded with ``16'hffff``
``update.hex``       48    optional APB writes applied while traffic runs
``expected_new.hex`` 192   optional results with the update applied
==================== ===== ==========================================================

The stage keeps whichever 10 IDs of a packet arrive first. A packet with
more than 10 matches therefore has a count of 10, the overflow flag set and
every ID slot at ``16'hffff`` in ``expected.hex``, and the case must have a
``matchset.hex``. The testbench then checks the count and the flag, and that
the reported IDs are distinct and all in the packet's line of
``matchset.hex``. A packet in the update window may match either expected
file.

Each case keeps its ``apb.hex`` under about 3,000 writes, because the APB
runs at 10 ns. The basic case is the exception. Its /0 prefix in both fields
fills all 2,048 level-0 words, so its load takes 4,472 writes.

9.2 Testbench runs
------------------

The top testbench ``classifier_tb`` is written from this specification and
the interface description, not from the RTL. It loads the tables through APB, checks
every result, compares the IDs of a packet as a set, and measures throughput
as section 6.5 describes. In every run it also checks that ``hdr_ready`` and
``res_valid`` change only on ``clk`` edges, that no header is taken before
``CTRL.ENABLE`` or with 32 packets in flight, that ``res_valid`` holds its
beat until it is taken, that the APB outputs are 0 during an APB reset, and
that every access other than a ``CMD`` write has exactly four wait states.
Its runs are selected by ``+test=NAME`` and listed below.

================== =================================================================
Run                Behaviour covered
================== =================================================================
``basic``          register map, command errors, unmapped and unaligned
                   addresses, writes under ``scan_mode`` that must not reach the
                   SRAMs, a small rule set with hidden prefixes (/0 under /8 and
                   /24 under /25 in both fields), port ranges, protocol
                   wildcard, packets with no label or no match, table read-back,
                   ``CTRL.ENABLE`` cleared in mid-traffic
``workload``       sustained traffic of 1,280 packets from many flows, 16 probes a
                   packet, about 1% false positives, one pair matched by every
                   packet at a 3-row bucket. It prints ``FIGURE
                   cycles_per_packet``, fails above 4.0 and gives the activity
                   for power
``peak``           2,048 packets whose label numbering sends each half packet to
                   8 distinct banks. It prints ``FIGURE peak_cycles_per_packet``
                   and fails above 2.0 or with a rate window of fewer than 1,500
                   results
``matches``        packets with 6 to 16 matches, five two-ID records for one
                   packet, overflow packets checked against ``matchset.hex``,
                   the rate with many matches, then the same packets with random
                   gaps and back-pressure
``update``         counter, index and rule updates on entries in use while
                   traffic runs, checked against both expected files
``backpressure``   result back-pressure until 32 packets are in flight, with
                   ``hdr_ready`` low while they are, then six lanes loading one
                   bank at a time, where round robin must complete a packet
                   every 11 to 13 cycles
``core_reset``     core reset alone in mid-traffic and between result beats with
                   ``res_ready`` low, reset asserted between clock edges and during
                   APB accesses, an access in the first ``pclk`` cycle after it
                   ends, a command cut by a 5 ns pulse that must not run after
                   the reset, registers and tables after the reset
``apb_reset``      APB reset alone during a register read, a ``BANK_READ`` and a
                   ``BANK_WRITE`` that waits for the table clear, in mid-traffic,
                   an access in the first ``pclk`` cycle after it ends, and a
                   2 ns reset at one edge just after the core acknowledged a
                   read
``reset_edges``    core resets asserted between ``clk`` edges as a header is
                   taken, no output unknown after them, and the first run's
                   traffic replayed after each and compared cycle by cycle
``handshake``      the APB handshake across a reset of one domain: writes and
                   reads cut by short and long core resets, which must end with
                   ``apb_pslverr`` and no effect or with the answer read before
                   the reset, accesses begun in the first ``pclk`` edge after a
                   short APB reset, which must be served in full, and reads and
                   writes begun at each of the first eight ``pclk`` edges after
                   short and long core resets, with ``pclk`` running or stopped
                   through the reset, which must complete, served with four
                   wait states or with ``apb_pslverr`` and no effect
``reset_spacing``  two core resets, the second falling after the fifth
                   ``pclk`` edge since the first ended (or the edge that
                   ``+reset_gap_edges`` gives), with ``DATA3`` writes begun at
                   each edge from the first after the first reset until both
                   are over, and ``pclk`` running, stopped through either pulse
                   or stopped between them. Every write must complete, one that
                   ends with ``apb_pslverr`` must have no effect, and one begun
                   after ``apb_port`` has left the second reset must be served
                   with four wait states
================== =================================================================

The partition testbench ``bloom_bank_tb`` drives one bank at its ports. In
every run it checks each filter result exactly 3 cycles after the input port
register, every hit record against the bucket as written, that no record is
sent without a credit, that ``ctl_rdata`` holds until the next command, that
a counter command completes at least ``HOLD_DRAIN`` cycles after
``probe_hold`` rises, and that the port strobes are low in reset. Its
``workload`` run gives the partition's power activity. Its runs are listed
below.

==================== =================================================================
Run                  Behaviour covered
==================== =================================================================
``filter``           hashes against the constants, nibble select, the all-nonzero
                     test on random counter words and on every nibble of every
                     counter SRAM with each single bit and with 0, counter
                     saturation, hit-credit back-pressure
``verify``           buckets of 1 to 16 rows and empty buckets, rule compare on
                     labels, port ranges and protocol, hit and done records, the
                     verify cost of queued probes, ``credit_return`` and hit
                     credits
``control``          every control operation and target, staging, writes under
                     ``scan_mode`` that must be lost, counter read-modify-write
                     of every nibble, saturation, counter commands against
                     probes of the same keys with ``probe_hold`` and
                     ``HOLD_DRAIN``, ``CLEAR``
``update_traffic``   counter, index and rule writes on the entries that running
                     probes use, each probe seeing one version of its bucket
``workload``         probes at one a cycle with about 1% false positives and the
                     verify cost checked. It prints ``FIGURE
                     bank_probes_per_cycle``
``reset``            reset in mid-traffic and during a counter command, a
                     ``CLEAR`` and a row write, and the recorded inputs replayed
                     after a reset with every output compared
==================== =================================================================

9.3 Own checks
--------------

Scripts of the project cover the targets that sign-off does not measure at
either level, as listed in the following table. ``make check_all`` runs them
all and ``make check_selftest`` runs each on a bad input and passes only if
each fails. The partition's utilization is judged as section 8.4 states.

========================= ================================================= =======================
Target                    Check                                             Limit
========================= ================================================= =======================
``check_scan``            a pattern shifted through every chain of both     out after exactly the
                          levels in the netlists                            traced length
``check_reset_x``         four-state RTL simulation of both levels, control never unknown
                          outputs after reset
``check_probe_latency``   flat-netlist simulation, lane register to filter  8 cycles at most,
                          result register at every bank                     equal at every bank
``check_slvt``            SLVT cells among each level's own cells           32% at most
``check_flat_timing``     setup and hold of both levels timed flat with     no negative slack
                          extracted wires, both modes, SS and FF
``check_channels``        routed partition utilization, plain channels at   52% within one point,
                          the top, and both floorplan checks on the final   12 um at most, no
                          layouts                                           floorplan fault
``check_stats_counters``  proof of the three counters of the unit           equal to the model in
                          ``filter_stats`` at its ports against a model of  every cycle after
                          sections 10.1 to 10.4, release 1.1                reset, unbounded
========================= ================================================= =======================

The flows check the layout as they build it. The floorplan checks hold the
placed design of each level to its settings (outline, macros, keep-outs, pin
sides, layers, regions, scan chains), and equivalence checking proves the
stitched and the placed netlist of the partition equal to its RTL. On the
final layouts the floorplan checks apply the rules that still hold after the
tree, repair, routing and ECOs, with the partition's routed utilization of
51% to 53% and every wire within the level's routing layers, and
``check_channels`` fails on any fault that they report. ``make
test`` runs the landing checks in the order of continuous integration.

``make check_all_stats`` runs the same checks on the release 1.1 top, and
then ``check_stats_counters``. Its self-test, ``make
check_stats_counters_bad``, passes only if the proof fails on each of three
bad variants of the unit: a write that drops the events of its edge, one
that adds them twice, and a count that stops at 0xFFFFFFFF.

9.4 Sign-off
------------

Sign-off is the installed ``signoff`` command, configured by
``signoff/bloom_bank.toml`` and ``signoff/classifier.toml``. It makes the
same checks at both levels, in the groups of the following table. At the top
the goals also hold the workload and peak rates to 4.0 and 2.0 cycles a
packet.

=========== =========================================================================
Group       Checks
=========== =========================================================================
project     ``lock``, ``frozen``, ``rebuilt``, ``levels``, ``goals``, ``faults``,
            ``record``
function    ``design``, ``bench`` (every run of the level's testbench), ``coverage``,
            ``mutants``, ``gatesim`` (the testbench on the synthesized and final
            netlists from three random starts and from all ones)
logic       ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``
layout      ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
            ``power``, ``ir``
decks       ``drc``, ``lvs``
timing      ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``,
            ``sdc``, ``constrained``, ``exceptions``
=========== =========================================================================

A whole run of the partition on the layout and RTL of commit ``6b40119`` (run
R02) passed 27 checks, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``goals`` and ``faults`` not applicable and ``record`` open, because the
project's record of sign-off figures has no row for the partition yet. The
DRC deck ran on 36 of the die's 120 windows, and ASAP7 has no LVS deck, so
LVS traced metal to cell pins only. The top's sign-off is reported in the top
floorplan note, section 10.

10 Filter statistics (release 1.1)
==================================

Release 1.1 adds three 32-bit counters, with which software can watch the
filter at work. The unit ``filter_stats`` of the top holds them in the
``clk`` domain, and they are read and written over the APB at the offsets
given in the interface description, section 3. The other sections describe
release 1.0 and keep its figures, and release 1.1 adds only what is marked as
such.

10.1 Events
-----------

``filter_stats`` takes its events from the top's bank link register, the
inbound register of ``u_link0`` to ``u_link7`` (cycle 7 of section 3.1),
which carries every filter result and hit record of every bank. Each counter
adds one for each event in the following table, over all eight banks.

======================== ====== ============================================================
Counter                  Offset Event at the bank link register
======================== ====== ============================================================
``PROBE_COUNT``          0x20   a filter result (``link_filter_valid``)
``PASS_COUNT``           0x24   a filter result with ``link_filter_pass`` set
``FALSE_POSITIVE_COUNT`` 0x28   a hit record (``link_hit_valid``) with done set and
                                ``id_count`` 0, when no earlier record of the same probe
                                carried an ID
======================== ====== ============================================================

A bank gives at most one filter result and one hit record a cycle, so each
counter takes 0 to 8 events a cycle.

The IDs of a passed probe can come in several records, and only the last
one, marked done, ends the probe (section 4.6). ``filter_stats`` therefore
keeps one flag a bank that tells whether an earlier record of the probe
carried an ID. A record without done that has an ID sets the flag, and every
done record clears it. A done record is counted when its own ``id_count`` is
0 and the flag is clear. The test is exact because a bank verifies one probe
at a time and its records reach the link register in order, so the records
of one bank between two done records all belong to one probe. A passed probe
whose bucket has no rows sends a single done record with ``id_count`` 0 and
is counted. A probe whose done record follows a record with an ID is not
counted, even when the done record itself carries none.

10.2 Pipeline
-------------

The counters lie two register stages behind the bank link register, and
the read registers that the control engine reads one more, as shown in the
following table, where cycle n is the cycle in which the link register holds
the event.

=============== ============== ==================================================
Edge            Register       Content
=============== ============== ==================================================
end of cycle n  event register one bit a bank for each counter
end of n + 1    counter        its count plus the events of the event register
end of n + 2    read register  the counter's count
=============== ============== ==================================================

Each counter is held as its low byte, the carry out of that byte and its
upper 24 bits, which take the carry one cycle later, so that no carry runs
through the whole word in the cycle of the event adder. The upper 24 bits
are incremented as three bytes: two registered flags a counter say whether
the lowest 8 and the lowest 16 of them are all ones, so the carry reaches
each byte through one gate and no carry chain is longer than a byte. The
flags are taken from the written value on a write and follow the count on
each increment. The read register takes the count with the waiting carry
added, so it holds the exact count of the edge before.

A counter includes the event from cycle n + 2 on, and its read register from
cycle n + 3 on. For a filter result this
is cycle 9 of the probe pipeline, one cycle after the crossbar's filter
result register holds it. A passed probe is counted in ``PROBE_COUNT`` and
``PASS_COUNT`` with its filter result, and in ``FALSE_POSITIVE_COUNT`` only
with its done record, at least 5 cycles later, since the done record leaves
the bank 8 cycles after the probe's input port register and the filter
result 3 cycles after it (interface description, section 2). The hit
collector takes longer from the link register to its result register, so
every event of a packet reaches the read registers at least two cycles
before the packet's first result beat is offered.

10.3 Access
-----------

The counters are read and written like the other registers, with the same
four wait states. The control engine takes an access in its idle state, in
a cycle w after the request synchronizer has passed it on.

* A read captures the counter's read register into the read data register
  at the edge that ends cycle w. The value includes every event added to the
  counter up to the edge that ends cycle w - 2, and none of those added at
  later edges.
* A write is registered in ``filter_stats`` at the edge that ends cycle w. At
  the next edge the counter takes the written value plus the events that the
  event register holds in that cycle. The written value replaces the count
  with every event added at earlier edges, and the events of that edge are
  added to it, so each event is either in the count that the write replaces
  or in the new count, never in both and never lost. The APB acknowledge is
  raised as for any register write.

Each counter counts modulo 2^32 and has no overflow flag. With up to eight
events a cycle it can step over 0xFFFFFFFF by up to 8 in one cycle, so
0xFFFFFFFE becomes 0x00000006 after eight events. At eight probes a cycle,
``PROBE_COUNT`` wraps every 2^32 / (8 x 1.0625 GHz) = 0.505 s. Software that
measures over longer times reads the counters at shorter intervals and takes
differences modulo 2^32. A read followed by a write of 0 loses the events
between the two accesses, so software that needs every event takes
differences of reads rather than clearing the counters.

10.4 Reset and scan
-------------------

A core reset sets the three counters, their read registers and the eight
flags to 0 at the edge at which it acts, together with every other core
register. The reset discards
every packet in flight, so counting starts again with the first header
accepted after it. An APB reset leaves the counters unchanged, and they keep
counting through it. A counter access that the core has already taken
completes in the core, as section 7.3 states for every access, so such a
write changes its counter without being reported on the APB. In the
``shift`` mode the counters and flags shift with the other core registers,
so a core reset is needed after scan test, as in release 1.0.

10.5 False-positive rate
------------------------

``FALSE_POSITIVE_COUNT`` counts passed probes whose bucket gave no matching
rule. These are the filter's own false positives, whose pair has no
crossproduct in the bank, and also true key hits whose rules all failed on
ports or protocol. The counters can't tell the two apart. Software computes
the false-positive rate over an interval as::

    r = FALSE_POSITIVE_COUNT / PROBE_COUNT

with each count taken as a difference modulo 2^32. This is the quantity of
the sustained target of section 6.1, about 1% of all probes passing the
filter without a match, or 0.16 a packet of 16 probes. It is also the figure
that the workload was built for, so it is taken over ``PROBE_COUNT``. Note
that r is not the rate p of section 6.4, which is taken over probes of pairs
outside the filter. A rate over the probes that found no rule,
``FALSE_POSITIVE_COUNT / (PROBE_COUNT - PASS_COUNT + FALSE_POSITIVE_COUNT)``,
is not used.

The workload reaches its 1% with 20 decoy rules on pairs that the traffic
probes, each asking for destination port 9999, which the traffic never
sends. Its passed probes without a match are therefore all true key hits
whose rule fails on the port. None of its 18,081 probes of pairs outside the
rule set passes the filter, because the workload loads each bank far below
the 1,024 crossproducts of section 6.4. The reference model gives the counts
of the workload run in the following table.

======================== ======= ================
Counter                  Count   A packet
======================== ======= ================
``PROBE_COUNT``          20,480  16
``PASS_COUNT``           2,399   1.874
``FALSE_POSITIVE_COUNT`` 212     0.166
r                        1.04%   design point 1%
======================== ======= ================

10.6 Reference counts
---------------------

The reference model writes the files in the following table into each case
of section 9.1 that has packets. They are generated from the case's
``apb.hex`` and ``packets.hex``, one hexadecimal word a line.

==================== ===== ==========================================================
File                 Width Content
==================== ===== ==========================================================
``stats.hex``        32    ``PROBE_COUNT``, ``PASS_COUNT`` and
                           ``FALSE_POSITIVE_COUNT`` at the end of the testbench run
                           of the case, counted from 0 at the core reset with no
                           counter write
``packet_stats.hex`` 32    per packet in ``packets.hex`` order ``{8'h00,
                           probes[7:0], passes[7:0], false_positives[7:0]}``
==================== ===== ==========================================================

The basic and matches runs send their packets twice, so their totals count
every packet twice. The counts of the five runs are listed below.

========== =========== ============== ==================== ======
Run        PROBE_COUNT PASS_COUNT     FALSE_POSITIVE_COUNT r
========== =========== ============== ==================== ======
basic      896         440            292                  32.6%
workload   20,480      2,399          212                  1.04%
peak       32,768      546            0                    0%
matches    1,920       1,920          842                  43.9%
update     7,304       3,186 to 3,652 663 to 789
========== =========== ============== ==================== ======

The update case also has ``stats_new.hex`` and ``packet_stats_new.hex`` for
its tables after the update. Its ``PROBE_COUNT`` is exact. A packet gives the
counts of the version whose expected result it matched, and the model checks
this after every update write, so the other two counts are exact once each
packet is counted that way. Without it they lie within the bounds of the
table.

A testbench that does not reach inside the design checks the counters
exactly at quiet points, with no packet in flight, and during traffic within
the bounds of the interface description, section 7.

10.7 Testbench
--------------

Release 1.1 runs the top testbench of section 9.2 with the bench patch of
the filter statistics change applied, on the patched RTL. Every run of
section 9.2 then also reads the three counters: ``basic``, ``workload``,
``peak``, ``matches`` and ``update`` end with a read at rest that must give
the case's totals of ``stats.hex`` (for ``update``, between ``stats.hex``
and ``stats_new.hex``, counting each packet by the table version whose
result it matched), and reads during traffic must lie within the counts of
the packets accepted and returned around them. ``core_reset`` and
``apb_reset`` read the counters in the first accesses after each reset,
expecting 0 after a core reset and the old count after an APB reset. The
``workload`` run prints ``FIGURE false_positive_permille``, the rate r of
section 10.5 read from the counters, and fails when the counts differ from
the model's. One run is added.

============ =================================================================
Run          Behaviour covered
============ =================================================================
``stats``    the update case with random gaps and back-pressure; each counter
             written 1 to 8 events below 2^32 and read across the wrap while
             traffic runs; each counter written twice in traffic and read
             after each write; a write at rest read back exactly, then the
             exact count of 300 more packets; three APB resets alone in
             traffic (no access, a write cut in its setup phase that must
             have no effect, a write cut in its access phase that must
             land); a core reset alone in traffic that cuts a
             ``PROBE_COUNT`` write, which must end with ``apb_pslverr``, the
             counters read as 0 in the first accesses after it, and 300
             packets counted from 0 with the reloaded tables
============ =================================================================

The cycle in which a write meets events (section 10.3) can't be seen at the
ports, since the request crosses a synchronizer, so a write that dropped or
doubled the events of its own cycle would read as a write taken one cycle
earlier or later. ``check_stats_counters`` proves that meeting at unit level
instead (section 9.3).
