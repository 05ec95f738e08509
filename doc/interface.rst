==============================
Header-rule stage: interface
==============================

1 Top ports
===========

The top ``classifier`` has the ports in the following table. The I/O delays
are budgets against ``clk``, except for the APB ports, which are timed against
``pclk``. Field layouts are given in the specification, section 4.

==================== === ===== ===================================================== ========
Port                 Dir Width Description                                           Delay
==================== === ===== ===================================================== ========
``clk``              in  1     core clock, 0.941 ns
``rst_n``            in  1     core reset, active low, asynchronous
``hdr_valid``        in  1     header valid                                          425 ps
``hdr_ready``        out 1     header ready, from a register                         425 ps
``hdr_data``         in  120   header (specification, section 4.1)                   425 ps
``res_valid``        out 1     result beat valid, from a register                    375 ps
``res_ready``        in  1     result beat ready                                     375 ps
``res_data``         out 64    result beat (specification, section 4.8)              375 ps
``res_last``         out 1     last beat of a packet                                 375 ps
``pclk``             in  1     APB clock, 10 ns, asynchronous to ``clk``
``presetn``          in  1     APB reset, active low, asynchronous
``apb_psel``         in  1     APB select                                            5 ns
``apb_penable``      in  1     APB enable                                            5 ns
``apb_pwrite``       in  1     APB write                                             5 ns
``apb_paddr``        in  16    byte address, word aligned                            5 ns
``apb_pwdata``       in  32    write data                                            5 ns
``apb_prdata``       out 32    read data                                             5 ns
``apb_pready``       out 1     access complete                                       5 ns
``apb_pslverr``      out 1     access failed, no effect                              5 ns
``scan_en``          in  1     scan shift enable, 0 in ``func``
``scan_mode``        in  1     scan mode, 0 in ``func``
``scan_in``          in  9     scan chain inputs                                     3 ns
``scan_out``         out 9     scan chain outputs                                    3 ns
==================== === ===== ===================================================== ========

A header transfers at a rising ``clk`` edge at which ``hdr_valid`` and
``hdr_ready`` are both high. ``hdr_ready`` comes from a register and does not
depend on ``hdr_valid``. ``hdr_valid`` may fall before its header is taken,
and another header may be offered in its place. ``hdr_ready`` is high only while ``CTRL.ENABLE`` is 1, the table
clear has ended, the header input buffer has room and fewer than 32 packets
are in flight. A packet is in flight from its header transfer to the transfer
of its beat with ``res_last``. A result beat transfers at an edge at which
``res_valid`` and ``res_ready`` are both high. Once raised, ``res_valid``
stays high with ``res_data`` and ``res_last`` unchanged until the beat is
taken, unless a core reset intervenes. Packets leave in header arrival order,
and every accepted header returns at least beat 0.

The probes of a packet wait in eight lanes for the bank of their pair, pair p
in lane p mod 8, and each bank grants one lane head a cycle. A bank grants in
round-robin order. After lane l it grants the next requesting lane above l,
or else the lowest requesting lane, so a waiting lane head is granted before
any other lane is granted twice. This shows at the result port when one bank
is the bottleneck. For example, when lanes 0, 1, 2, 4, 5 and 6 send both
probes of every packet to one bank and every probe is negative, a packet
completes every 12 cycles once the lanes have filled.

The APB port follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. ``apb_port`` takes an access in its access phase, when
``apb_psel`` and ``apb_penable`` are high, and holds ``apb_pready`` low until
the core has answered through the handshake of the specification, section
7.3. An access other than a write to ``CMD`` has exactly four wait states, so
``apb_pready`` is high in the fifth cycle of its access phase. This holds for
every access phase that begins after the fourth ``pclk`` edge since
``presetn`` and ``rst_n`` last rose, because the core answers within three
``clk`` cycles. A write to ``CMD``
lasts until its command has completed. ``apb_prdata`` is valid on the
completing cycle of a read. ``apb_pslverr`` is high on the completing cycle of
an access to an unmapped address, a command with a bad op or target (section
4), and any access while the core is in reset. Such an access has no effect.
``pclk`` may stop while no access is in progress.

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run
at 10 ns. The nine chains are given in the specification, section 7.2. While
``scan_mode`` is 1, every SRAM chip enable and both enables of the hit store
are held low, so no table or hit store word is read or written.

2 Partition ports
=================

The partition ``bloom_bank`` has the ports in the following table. Every
output comes from a port register and every input goes straight into one.

================== === ===== ============================================================
Port               Dir Width Description
================== === ===== ============================================================
``clk``            in  1     core clock
``rst_n``          in  1     reset, active low, synchronous, synchronized at the top,
                             registered at the input
``probe_valid``    in  1     probe valid, at most one a cycle
``probe_data``     in  75    probe (specification, section 4.3)
``probe_hold``     out 1     request to stop new grants, for a counter SRAM access
``filter_valid``   out 1     one per probe, 3 cycles after its input port register
``filter_pass``    out 1     all three counters nonzero
``filter_tag``     out 5     the probe's tag
``credit_return``  out 1     pulse, one verify-queue entry freed
``hit_valid``      out 1     hit record valid, from a FIFO of 5 records
``hit_data``       out 32    hit record (specification, section 4.6)
``hit_credit``     in  1     pulse, one hit credit returned
``ctl_valid``      in  1     one-cycle command strobe
``ctl_op``         in  3     operation (section 5)
``ctl_addr``       in  11    ``{target[2:0], row[7:0]}``
``ctl_wdata``      in  32    write data
``ctl_done``       out 1     one-cycle pulse when the command has completed
``ctl_rdata``      out 32    read data, valid with ``ctl_done`` of ``STAGE_READ``
``scan_en``        in  1     scan shift enable
``scan_mode``      in  1     scan mode, holds every SRAM chip enable low
``scan_in``        in  4     scan chain inputs
``scan_out``       out 4     scan chain outputs, tied 0 in the RTL
================== === ===== ============================================================

A bank takes a probe in every cycle in which ``probe_valid`` is high and has
no ready signal. The top keeps at most ``VQ_DEPTH`` probes outstanding by its
credit counter, which gains one for each ``filter_valid`` with
``filter_pass`` low and one for each ``credit_return``. The top sends no probe
that reaches the input port register while the bank's control owns the
counter SRAMs, and the bank's RTL asserts this. Each probe gives exactly one
``filter_valid``, in probe order. Each passed probe gives one or more hit
records, exactly one of them with done set.

A bank starts with ``HIT_CREDITS`` = 4 hit credits after reset. It spends one
for each cycle with ``hit_valid`` high and regains one for each
``hit_credit`` pulse. It never sends a record without a credit. A passed
probe whose bucket is empty or has one row, arriving at an idle bank, gives
its done record on ``hit_valid`` 8 cycles after its input port register, and
each further row of its bucket adds one cycle. The verify cost of probes
queued back to back is given in the specification, section 6.1.

The partition registers ``rst_n`` at its input, and the register's output
resets the rest of the partition one cycle after the pin, both when the reset
is asserted and when it is released. ``probe_hold``, ``filter_valid``,
``credit_return``, ``hit_valid`` and ``ctl_done`` are also cleared straight
from the pin, so they are low from the first edge at which ``rst_n`` is
sampled low until the partition has left reset. The other outputs are
cleared one cycle later.

3 Registers
===========

3.1 Register map
----------------

The APB registers are 32 bits wide at the byte offsets in the following table.
They belong to the core domain, so a core reset sets them to their reset
values and an APB reset leaves them unchanged. Bits not listed read as 0 and
ignore writes.

====== ======================== ======== ==============================================
Offset Name                     Access   Content
====== ======================== ======== ==============================================
0x00   ``CTRL``                 RW       enable
0x04   ``STATUS``               RO, W1C  clear busy, core reset and command error flags
0x08   ``ADDR``                 RW       row, target or level, trie field
0x0C   ``CMD``                  WO       op and bank, a write starts a command
0x10   ``DATA0``                RW       data bits 31:0
0x14   ``DATA1``                RW       data bits 63:32
0x18   ``DATA2``                RW       data bits 95:64
0x1C   ``DATA3``                RW       data bits 127:96
0x20   ``PROBE_COUNT``          RW       filter results, release 1.1
0x24   ``PASS_COUNT``           RW       passed filter results, release 1.1
0x28   ``FALSE_POSITIVE_COUNT`` RW       passed probes without a rule ID, release 1.1
====== ======================== ======== ==============================================

A read of ``CMD`` returns 0. An access to any other address, including one
whose bits 1:0 are not zero, completes with ``apb_pslverr`` and has no effect.
The four data registers together form the 128-bit DATA, with DATA0 holding
bits 31:0.

In release 1.0 the map ends at 0x1C. Release 1.1 adds the three counters at
0x20 to 0x28, which the specification, section 10, describes. 0x2C and every
other offset not in the table still complete with ``apb_pslverr``.

3.2 Fields
----------

The fields of each register are given in the following table.

======================== ====== ================= ====== =================================================
Register                 Bits   Field             Reset  Description
======================== ====== ================= ====== =================================================
``CTRL``                 0      ``ENABLE``        0      1 admits headers once the table clear has ended
``STATUS``               0      ``CLEAR_BUSY``    1      RO, 1 while the table clear runs
``STATUS``               1      ``CORE_RESET``    1      W1C, set by every core reset
``STATUS``               2      ``CMD_ERROR``     0      W1C, set by a command with a bad op or target
``ADDR``                 10:0   row               0      trie word, or bank row in bits 7:0
``ADDR``                 14:12  target            0      bank target, or trie level in bits 13:12
``ADDR``                 15     field             0      trie field, 0 source, 1 destination
``CMD``                  3:0    op                0      command (section 4)
``CMD``                  6:4    bank              0      bank of a bank command
``DATA0..3``             31:0   data              0      command data
``PROBE_COUNT``          31:0   count             0      release 1.1, filter results of all banks,
                                                         modulo 2^32
``PASS_COUNT``           31:0   count             0      release 1.1, filter results with pass set,
                                                         modulo 2^32
``FALSE_POSITIVE_COUNT`` 31:0   count             0      release 1.1, passed probes whose verify
                                                         returned no rule ID, modulo 2^32
======================== ====== ================= ====== =================================================

``CLEAR_BUSY`` reads 1 from the end of a core reset until the table clear has
ended, at the 2,052nd or 2,053rd ``clk`` edge after ``rst_n`` rises. Writing 1 to ``CORE_RESET`` or
``CMD_ERROR`` clears it, and writing 0 leaves it. Writing ``CTRL.ENABLE`` to 0
stops header admission, and no header is accepted after that write has
completed. Headers already accepted complete normally.

4 Commands
==========

A write to ``CMD`` starts the command in the following table, using ``ADDR``
and DATA as written before. The APB write completes when the command has
completed, and ``DATA`` then holds any read result. Other commands leave
DATA unchanged.

== ==================== ==================================================================
Op Name                 Action
== ==================== ==================================================================
1  ``TRIE_WRITE``       trie SRAM of field ``ADDR[15]``, level ``ADDR[13:12]``, word
                        ``ADDR[10:0]`` is set to DATA[38:0]
2  ``TRIE_READ``        DATA[38:0] is set to that word and DATA[127:39] to 0
3  ``BANK_WRITE``       bank ``CMD.bank``, target ``ADDR[14:12]``, row ``ADDR[7:0]`` is
                        set to DATA, or to DATA[63:0] for the 64-bit targets 0 to 3
4  ``BANK_READ``        DATA is set to that row, with DATA[127:64] set to 0 for the
                        64-bit targets
5  ``COUNTER_ADD``      bank ``CMD.bank`` increments the three counters of the pair key
                        DATA0[25:0], and ``ADDR`` is ignored
6  ``COUNTER_REMOVE``   bank ``CMD.bank`` decrements them, and ``ADDR`` is ignored
== ==================== ==================================================================

Any other op is bad. A ``TRIE_WRITE`` or ``TRIE_READ`` with ``ADDR[14]`` set,
and a ``BANK_WRITE`` or ``BANK_READ`` with target 6 or 7, have a bad target.
A command with a bad op or target sets ``STATUS.CMD_ERROR``, completes with
``apb_pslverr`` and has no other effect. Address bits that a command does not
use are ignored. Counters
saturate as given in the specification, section 4.5. ``BANK_WRITE`` to a
counter target writes sixteen counters at once and follows the same rules
against probes as ``COUNTER_ADD``.

5 Bank control bus
==================

The control engine drives each bank with the operations in the following
table. ``ctl_valid`` is a one-cycle strobe for one bank, with ``ctl_op``,
``ctl_addr`` and ``ctl_wdata`` valid in the same cycle. A bank takes one
command at a time. The next command may be sent once ``ctl_done`` of the last
one has been seen, and the bank's RTL asserts this. ``ctl_done`` is a
one-cycle pulse, given after the command has completed, so a written row is
in its SRAM and read data is in the staging register by then. ``CLEAR`` may be
sent to all eight banks in the same cycle.

The last column gives typical delays from ``ctl_valid`` to ``ctl_done``, both
at the bank's pins. A bus master must wait for ``ctl_done`` and not count
cycles, because an operation on the index or rule SRAMs also waits for a
running verify.

== ===================== ============================================================= ===================
Op Name                  Action                                                        Typical delay
== ===================== ============================================================= ===================
0  ``STAGE_WRITE``       staging word ``ctl_addr[1:0]`` is set to ``ctl_wdata``        2
1  ``STAGE_READ``        ``ctl_rdata`` is set to staging word ``ctl_addr[1:0]``         2
2  ``MEM_WRITE``         target ``ctl_addr[10:8]``, row ``ctl_addr[7:0]`` is set to    10 for targets 0 to
                         the staging register (its low 64 bits for targets 0 to 3)     2, 4 for 3 to 5
3  ``MEM_READ``          staging is set to that row, with bits 127:64 set to 0 for     11 for targets 0 to
                         targets 0 to 3                                                2, 5 for 3 to 5
4  ``COUNTER_ADD``       read-modify-write of the three counters of key staging[25:0]  12
5  ``COUNTER_REMOVE``    as ``COUNTER_ADD``, decrementing                              12
6  ``CLEAR``             every word of the six SRAMs is set to 0, one row a cycle      265
7  none                  no effect                                                     2
== ===================== ============================================================= ===================

The staging register is 128 bits in four 32-bit words. ``ctl_rdata`` holds
its value until the next command. ``MEM_WRITE`` and ``MEM_READ`` of targets 6
and 7 complete after 2 cycles with no effect, and the control engine never
sends them, because it refuses such commands on the APB. The control engine
fills the staging register with ``STAGE_WRITE`` before a ``MEM_WRITE`` or
counter operation, and reads it with ``STAGE_READ`` after a ``MEM_READ``.

An operation on a counter SRAM (targets 0 to 2, and ops 4, 5 and 6) starts
with ``probe_hold`` high. The bank waits ``HOLD_DRAIN`` = 6 cycles from the
first cycle in which ``probe_hold`` is high at its port before it drives a
counter SRAM, and probes that arrive meanwhile are filtered with the old
counters. It drops ``probe_hold`` after its last control access. An operation
on the index or rule SRAMs (targets 3 to 5, and ops 2, 3 and 6) waits until
the probe under verify has read its last row, and no new probe starts verify
while it is pending.

6 Reset of one domain
=====================

6.1 Core reset alone
--------------------

``rst_n`` is asserted asynchronously, but the core reset acts on ``clk``
edges only. It takes effect at the third ``clk`` edge after ``rst_n`` falls,
or the fourth when ``rst_n`` falls close to an edge, and it is released in
the same way after ``rst_n`` rises. A short pulse still gives at least one
cycle of reset. ``clk`` must run through the reset. Between two pulses
``rst_n`` must stay high until ``pclk`` has risen at least five times since
``rst_n`` rose. With ``pclk`` running at its rated period, a high time of
more than 50 ns ensures this. While ``pclk`` is stopped no edges are
counted, so a second pulse must wait until it runs again. The following
table gives what is seen at each port.

=============== ===========================================================================
Port            Behaviour during and after a core reset
=============== ===========================================================================
header          ``hdr_ready`` falls at the edge at which the reset acts. Headers taken up
                to that edge are discarded and return no result. ``hdr_ready`` stays low
                after the reset until the table clear has ended and software has set
                ``CTRL.ENABLE``, so a header offered in the first cycle after the reset
                is not taken.
result          ``res_valid`` falls at the same edge, so a packet can end without
                ``res_last``. A beat taken at that edge is delivered. The next packet
                after the reset starts with beat 0.
APB             An access in progress when ``apb_port`` sees the reset, or started while
                it is in reset, completes with ``apb_pslverr`` and has no effect. One
                started while it is in reset has one wait state. ``apb_port`` sees the
                reset from the second or third ``pclk`` edge after ``rst_n`` falls until
                the third or fourth edge after it rises, so an access in the first
                ``pclk`` cycle after the reset ends gets ``apb_pslverr``. An access that
                completes before ``apb_port`` sees the reset is served normally, with
                the data that the core read before the reset. Later accesses proceed.
                Register accesses are served during the table clear, and a write to
                ``CMD`` waits until the clear has ended.
registers       ``CTRL``, ``ADDR`` and DATA read 0. ``STATUS`` reads
                ``CORE_RESET`` = 1 and ``CLEAR_BUSY`` = 1 until the clear ends.
tables          every trie word, counter, index entry and rule entry reads 0 after the
                clear, so software reloads them before it sets ``CTRL.ENABLE``.
statistics      release 1.1, ``PROBE_COUNT``, ``PASS_COUNT`` and ``FALSE_POSITIVE_COUNT``
                read 0 and count only the traffic accepted after the reset.
=============== ===========================================================================

A core reset during a command ends the command's APB access with
``apb_pslverr``. After the reset the core takes no request until it has seen
that ``apb_port`` caught the reset and left it again (specification, section
7.3), and it takes every request raised after that, also one raised at the
first ``pclk`` edge at which ``apb_port`` may raise it. So it does not
execute that command again, no access that ends with ``apb_pslverr`` is
executed after the reset, and every access begun after the reset completes,
also while ``pclk`` was stopped through the reset. These rules need the
spacing of pulses given above. With a second pulse before the fifth edge,
the core can take an access that ``apb_port`` raised between the pulses and
then ends with ``apb_pslverr``, so a write that ends with ``apb_pslverr`` can
take effect.

6.2 APB reset alone
-------------------

``presetn`` is asserted asynchronously, but ``apb_port`` is reset on
``pclk`` edges only, from the third or fourth edge after ``presetn`` falls
until the third or fourth edge after it rises. The following table gives what is seen at each port.

=============== ===========================================================================
Port            Behaviour during and after an APB reset
=============== ===========================================================================
APB             ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 during the reset.
                An access in progress is abandoned without completion. An access started
                in the first ``pclk`` cycle after the reset ends is held with
                ``apb_pready`` low and served once ``apb_port`` leaves reset. If the core
                is still finishing the abandoned command, the new access waits until it
                has finished. Otherwise an access phase that begins after the fourth
                ``pclk`` edge since ``presetn`` rose has the usual four wait states,
                even when the reset cut an access that the core had already
                acknowledged.
core            A command or register access that the core has already taken completes
                in the core and changes the tables or registers as it would have. It is
                not reported on the APB and its read data is lost. Its acknowledge cannot
                complete a later access, because the core drops ``ack``, or never raises
                it, once it sees ``req`` low, and ``apb_port`` completes an access only
                in its access phase. An access that the core had not taken has no
                effect. A write to ``CMD`` that waits for the table clear has not been
                taken. Software reads back what it needs after an APB reset.
header, result  unaffected. Traffic runs on through the APB reset.
registers       unchanged, since they are in the core domain.
statistics      release 1.1, the three counters are unchanged and keep counting the traffic
                through the reset. A counter write that the core had taken changes its
                counter without completing on the APB, and a counter read that it had
                taken is lost.
=============== ===========================================================================

7 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Counter update and a probe of the same counter
     - Probes granted before the crossbar saw ``probe_hold`` see the old
       values, and probes granted after it drops see the new ones. No probe is
       granted in between, so a probe sees all three counters of a key either
       old or new.
   * - Index or rule write and a verify read
     - A probe's verify sees the bucket wholly as before or wholly as after
       each write. An update of several writes can be seen part-way, so
       software writes new rows into free rows before it writes the index entry
       that points at them, adds counters last and removes them first.
   * - Trie write and a lookup
     - Each level read gives the old or the new word, and the order is free.
       A lookup can mix old and new words across levels. For a consistent
       update, software clears ``CTRL.ENABLE``, waits for the results of every
       accepted header, writes the tries and sets ``CTRL.ENABLE`` again.
   * - Trie command and lookups
     - The command has priority, and the lookups wait without loss.
   * - APB access during the table clear
     - Register accesses proceed. A write to ``CMD`` holds ``apb_pready`` low
       until the clear has ended and then runs.
   * - APB access during a core reset
     - The access completes with ``apb_pslverr`` and has no effect.
   * - Filter results and hits of one tag from several banks
     - The order of IDs within a packet is free. The match count is exact up to
       10, and an eleventh or later ID sets the overflow flag. The packet
       completes only when every probe has returned a negative filter result
       or a done record.
   * - Result back-pressure and new headers
     - ``res_valid`` holds with its data until ``res_ready``. Up to 32 packets
       can be in flight, and then ``hdr_ready`` falls until the oldest packet's
       last beat has been taken.
   * - Two commands
     - Commands run one at a time. The APB has one access outstanding, and the
       second waits until the first has completed.
   * - Counter write and events in the same cycle (release 1.1)
     - The counter takes the written value plus the events of that edge, and
       the events of earlier edges go with the count that the write replaces.
       The edge is not seen at the ports, because the request crosses a
       synchronizer. With no packet in flight from the start of the write to
       the end of a later read, that read returns exactly the written value.
       During traffic it returns the written value plus at least the events of
       the packets accepted after the write completed and returned before the
       read started, and at most those of the packets in flight at any time
       from the start of the write to the end of the read.
   * - Counter read and events in the same cycle (release 1.1)
     - The read returns the count before those events, and the next read
       includes them. With no packet in flight during the read it is exact.
       During traffic, the value less the count at the last quiet point lies
       between the events of the packets whose results were all returned
       since that point and before the read started, and those of the packets
       accepted since that point and before the read completed. Every event of
       a packet is counted before its first result beat is offered, and the
       events of each packet are given by the reference counts of the
       specification, section 10.6.
   * - Counter wrap (release 1.1)
     - The count goes on modulo 2^32, and one cycle can step over 0xFFFFFFFF
       by up to 8. No flag marks the wrap, so software takes differences of
       reads modulo 2^32 and reads as often as the specification, section
       10.3, requires.
   * - Core reset and counting (release 1.1)
     - The counters read 0 after the reset, and the events of the packets that
       it discards are lost with the counts. Counting starts again with the
       first header accepted after the reset. A counter access that the reset
       cuts completes with ``apb_pslverr`` (section 6.1).
   * - APB reset and counting (release 1.1)
     - The counters are unchanged and keep counting. A counter write that the
       core had taken takes effect, and a read that it had taken is lost, so
       software reads the counters again after the reset.
