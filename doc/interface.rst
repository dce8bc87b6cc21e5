.. ============================================================================
.. interface.rst                Ports, registers and page formats of prc
.. ============================================================================

##################################
Toccoa-PRC Interface Specification
##################################

=============
1. Interfaces
=============

Toccoa-PRC (``prc``) takes a 4 KB page on its ingress, merges host writes into
it from the host-write port, and sends the recompressed page on its egress. The
three interfaces are valid/ready interfaces on the one clock ``clk``. The
ingress also carries the configuration packets that set the two configuration
registers. The compression itself is specified in *Toccoa-PRC Base-Delta Page
Recompressor: Specification* (``doc/plan.rst``), section 3.

1.1 Notation
------------

An edge is a rising edge of ``clk``. A signal sampled at edge k is its value
just before edge k. A transfer happens at edge k when valid and ready are both
1 just before k. Byte b of a bus is bits [8b+7:8b], and every multi-byte field
is little-endian. Page n is the n-th page whose first data beat is accepted
after reset, counted from 0, and its sequence number is n modulo 4. A line is
64 bytes, and a page holds lines 0 to 63.

========
2. Ports
========

The ports are listed below. With a reset whose first low sample of ``rst_n``
is at edge e (section 8), ``ing_ready`` and ``hw_ready`` are 0 from edge e, and
the other outputs with a reset value of 0 from edge e+2, until the block sets
them.

===================  ====  =====  =====  =====================================
Port                 Dir   Width  Reset  Meaning
===================  ====  =====  =====  =====================================
``clk``              in    1             core clock
``rst_n``            in    1             synchronous reset, active low
``ing_valid``        in    1             ingress beat offered
``ing_ready``        out   1      0      ingress beat can be taken
``ing_data``         in    256           data beat or configuration packet
``ing_cfg``          in    1             1: the beat is a configuration packet
``hw_valid``         in    1             host write offered
``hw_ready``         out   1      0      host write can be taken
``hw_page``          in    2             sequence number of the page written
``hw_line``          in    6             line of that page
``hw_data``          in    512           write data, byte b is line byte b
``hw_be``            in    64            byte enables, bit b enables byte b
``hw_ack``           out   1      0      one-cycle pulse for each accepted
                                         write, in acceptance order
``hw_ack_merged``    out   1             with ``hw_ack``: 1 the write is in
                                         the page, 0 nothing changed
``egr_valid``        out   1      0      egress beat offered
``egr_ready``        in    1             egress beat can be taken
``egr_data``         out   256           header, data or trailer beat
``egr_last``         out   1             with the sixth trailer beat of a page
``scan_en``          in    1             scan shift enable and clock-gate test
                                         enable, 0 in functional use
``scan_in``          in    16            scan chain inputs
``scan_out``         out   16            scan chain outputs
===================  ====  =====  =====  =====================================

``hw_ack_merged`` is defined only while ``hw_ack`` is 1, and ``egr_data`` and
``egr_last`` only while ``egr_valid`` is 1. The scan ports serve the ``shift``
mode only. The RTL ignores ``scan_in`` and ties ``scan_out`` to 0, and the
chains are stitched into the netlist.

=============
3. Handshakes
=============

Every interface follows the rules below.

* A source holds valid, and the payload with it, stable from the cycle in
  which it raises valid until the transfer.
* Ready never depends combinationally on valid.
* A sink may lower ready in any cycle without a transfer.

The block drives ``hw_ack``, ``hw_ack_merged``, ``egr_valid``, ``egr_data`` and
``egr_last`` from registers. ``ing_ready`` and ``hw_ready`` depend only on the
state of the block, never on an input in the same cycle. The block accepts at
most one beat on each interface at each edge. ``egr_valid`` may be low between beats
of one page, so the channel must not expect the beats of a page back to back.

==========
4. Ingress
==========

4.1 Data beats
--------------

A page is 128 data beats (``ing_cfg`` = 0), sent in order 0 to 127. The first
data beat opens the page. The beats map to the lines as below.

=============  ===========================  ==================================
Beat           ``ing_data`` byte b          Holds
=============  ===========================  ==================================
2L             line L byte b                line L bytes 0 to 31
2L+1           line L byte 32+b             line L bytes 32 to 63
=============  ===========================  ==================================

4.2 Configuration packets
-------------------------

A beat with ``ing_cfg`` = 1 is a configuration packet. It does not count as a
data beat. Its fields are given below, and all other bits are ignored.

===================  ==========================================================
Bits of ing_data     Field
===================  ==========================================================
[7:0]                register number
[63:32]              value
===================  ==========================================================

4.3 Readiness
-------------

``ing_ready`` is high when the block is out of reset (section 8.1), its
ingress holding register can take a beat, and one of these holds:

* the open page is in FILL with data beats still to come, or
* the page buffer is free, which it is once the previous page's encoder has
  read all 64 lines (and always after reset). That point is tied to no port
  event, but the buffer is free no later than the cycle in which the previous
  page's trailer beat 0 is first offered.

Between the last data beat of a page and the point at which the buffer is
free, ``ing_ready`` is low for configuration packets too. Only merged host
writes take the page-buffer write ports, and a merged commit goes before an
ingress beat. ``ing_ready`` is therefore also low in a cycle in which the
holding register is full and a merged commit is due at the next edge, which
happens at most once for each merged write. This holds whatever the register
contains. A configuration packet takes no write port, so it leaves the
register at the commit edge.

==========================
5. Configuration registers
==========================

The configuration registers are listed below. Each has a pending copy and an
active copy.

======  =================  =====  =============  ========  ==========================
Number  Name               Width  Value field    Reset     Meaning
======  =================  =====  =============  ========  ==========================
0x00    ``SCHEME_ENABLE``  8      value[7:0],    0xFF      bit k enables scheme code
                                  ing_data                 k, bit 0 (raw) is ignored
                                  [39:32]                  and raw is always enabled
0x01    ``PAGE_TAG``       16     value[15:0],   0x0000    copied to the page's
                                  ing_data                 trailer
                                  [47:32]
======  =================  =====  =============  ========  ==========================

A packet updates the pending copy as it leaves the ingress holding register,
and the pending copy becomes active for a page as that page's first data beat
leaves it. The holding register keeps arrival order, so the result is the same
as if the packet wrote the pending copy at the edge at which it is accepted,
and the page took the active copy at the edge at which its first data beat is
accepted. The active copy stays for the whole page, its trailer included. A
packet with any other register number is accepted and has no effect. Reset
returns both copies to their reset values.

==============
6. Egress page
==============

6.1 Beat sequence
-----------------

A page leaves as the beats below, in this order. Pages leave in the order in
which they arrived.

=====================  ==============================  =======================
Beats                  Content                         ``egr_last``
=====================  ==============================  =======================
1                      header                          0
ceil(length / 32)      data area                       0
6                      trailer beats 0 to 5            1 with trailer beat 5
=====================  ==============================  =======================

The data length is the sum of the slot sizes, from 512 to 4,096 bytes, so a
page takes 16 to 128 data beats and 23 to 135 beats in all.

6.2 Header
----------

The header carries the picked bases, as below. The pick count is min(4, C),
where C is the number of candidates of the page.

===================  ==========================================================
Bits                 Field
===================  ==========================================================
[64r+63:64r]         base r for r below the pick count, zero otherwise
===================  ==========================================================

Base r is the candidate picked in round r. Its byte b is byte b of the first
segment of the candidate's line as it arrived on the ingress.

6.3 Data area
-------------

The data area holds the slots of lines 0 to 63 in line order. Each slot starts
at the byte offset that is the sum of the sizes of the slots before it, so
every offset is a multiple of 8. Data-area byte a is in data beat a/32 (counted
from 0 after the header) at ``egr_data`` byte a%32. The last data beat is
padded with zero bytes. The slot contents, the scheme codes and the slot sizes
are those of section 3.2 of the specification.

6.4 Slot-map entry
------------------

Each line has a 21-bit slot-map entry, laid out as below.

=========  =================  ================================================
Bits       Field              Values
=========  =================  ================================================
[1:0]      base index         0 to 3, 0 for raw and zero lines
[4:2]      scheme code        0 to 7
[7:5]      size code          0, 1, 2, 4 or 7, code k for 8(k+1) bytes
[20:8]     byte offset        offset of the slot in the data area, 0 to 4,032
=========  =================  ================================================

6.5 Trailer
-----------

Trailer beat t (t = 0 to 5) carries the entries of lines 12t to 12t+11, or up
to line 63, and beat 5 also carries the page status. The bits are assigned as
below, and every bit not listed is zero.

=========  =============  =====================================================
Beat       Bits           Field
=========  =============  =====================================================
0 to 4     [21j+20:21j]   entry of line 12t+j, j = 0 to 11
5          [21j+20:21j]   entry of line 60+j, j = 0 to 3
5          [111:96]       data length in bytes
5          [127:112]      restart count, 0 to 2
5          [143:128]      raw-line count, lines coded raw whether forced or
                          not, 0 to 64
5          [159:144]      ``PAGE_TAG`` active for the page
=========  =============  =====================================================

Bits [255:252] of beats 0 to 4 and bits [95:84] and [255:160] of beat 5 are
zero. The status fields always belong to the page that the trailer closes, even
when the next page has started.

6.6 Decoding
------------

A page is decoded line by line. The entry of line L gives the slot at its byte
offset, with the size of its size code. Its scheme and base index select the
decoding of section 3.2 of the specification and the base from the header. A
well-formed page also meets these conditions, which the testbench checks.

* The size code is the one that the scheme code has in section 3.2 of the
  specification.
* Every offset is the sum of the sizes before it, and the data length is the
  offset of line 63 plus its size.
* The base index is below the pick count.
* The raw-line count equals the number of entries with scheme code 0.

==============
7. Host writes
==============

7.1 Write
---------

A host write names a page (``hw_page``), a line (``hw_line``), 64 data bytes
and 64 byte enables. Byte b of ``hw_data`` is line byte b and is written when
``hw_be[b]`` is 1. A write with no byte enabled is handled as any other write.
If it is merged it changes no byte, but it can still mark its line dirty or take
an early-write entry.

7.2 Page window
---------------

The window of page n opens at the edge at which its first data beat is
accepted. It closes at the decision that follows the last drain of the page
(section 7.4). At most one window is open at a time. The write's outcome
depends on its page as below, where N is the number of pages opened since
reset, counted after the edge that accepts the write. A write accepted at the
edge of a page's first data beat is therefore classified against the count
that includes that page.

============================  ================  ==============================
``hw_page``                   Window            Outcome
============================  ================  ==============================
N mod 4 (the next page)       not yet open      waits for that page's first
                                                data beat, then merged
(N-1) mod 4 (the last page    open              merged
opened)
(N-1) mod 4                   closed, or no     unmerged
                              page since reset
(N-2) or (N-3) mod 4          any               unmerged
============================  ================  ==============================

The class is taken as the write leaves the port register, and it is final.

The channel must present a write for page n only from the edge at which the
first data beat of page n is accepted (``ing_valid`` and ``ing_ready`` both
high with that beat), or later. A write for the next page presented before
that edge breaks this rule. The block still handles it safely, as the first
row of the table shows, but it holds ``hw_ready`` low until that page opens,
with no time-out, which can be about 880 cycles and shuts out writes to the
open page meanwhile, and it gets no acknowledge bound. The channel must never
name a page that the ingress will not send.

``hw_page`` must name the next page, the last page opened, or the page before
that one, counted as the pages stood before the edge that accepts the write.
The numbers are modulo 4, so a write for a page two or more before the last
page opened can alias. Accepted at the edge that opens a page, such a write is
classified after that edge and is taken as a write to the next page, which
holds ``hw_ready`` low for a whole page and then merges it into the wrong
page. The channel must therefore never issue a write for a page older than the
one before the last page it has sent. The protocol model shows the alias when
this bound is broken (case ``prc_host_write_page_alias`` of ``make model-bad``).

7.3 Acknowledge
---------------

A write accepted at edge s and not delayed has ``hw_ack`` at 1 in the cycle
that starts at edge s+3, so the channel samples it at edge s+4, within the 4
cycles that the block guarantees without contention. The only contention is a
full early-write table (section 9.1). A write that waits for a free entry has
``hw_ack`` at 1 in the cycle that starts at the edge after the one that frees
an entry, and the writes behind it are delayed by as many cycles. A write for the
next page presented against the rule of section 7.2 waits in the port register
and gets no bound. Outside a reset (section 8.1), every accepted write gets
exactly one acknowledge, in acceptance order, and acknowledges come at most one a cycle.
``hw_ack_merged`` = 1 means that the write is in the page and will be in its
egress page. ``hw_ack_merged`` = 0 means that nothing changed, and the channel
applies the write to memory after the page is written back.

7.4 Readiness
-------------

``hw_ready`` is the ready register of the host-write unit ANDed with the
reset state of section 8.1. It is low only in the following cases.

* from edge e of a reset until it rises after the reset (section 8)
* while a write waits in the port register for the next page
* in every cycle that starts with all 4 early-write entries taken, even when
  the next write would not need an entry, which can happen only during FILL
* during the drain at the end of each SELECT run, from the cycle that starts
  at the edge that ends the run until the decision edge, 1 to 4 cycles

A write accepted before the last drain of its page is merged if it names the
open page. A write accepted after it is unmerged.

7.5 Content
-----------

A byte of the page ends with the value of the last merged write that enabled
it, in acceptance order, or with the ingress value if no merged write enabled
it. The candidate bases are taken from the ingress values and are never changed
by a write. Every merged write is in the egress page. When no line is forced
raw, the egress page is, apart from its restart count, the one that the
reference model makes from the final content with the candidates as they
arrived.

========
8. Reset
========

8.1 Timing
----------

Let ``rst_n`` be sampled low at edges e to f-1 and high from edge f on. One
sampled edge low is enough. ``rst_n`` is registered at the pin and once more in
the tree register. ``ing_ready`` and ``hw_ready`` are the readies of the units
ANDed with the reset state, which is high when the pin register is high and the
tree register is not in reset. The block then behaves as below.

=================================  ===========================================
Event                              Edge or cycle
=================================  ===========================================
``ing_ready``, ``hw_ready`` low    from the cycle that starts at edge e
last transfer on ``ing_*`` or      edge e, and none from edge e+1 while the
``hw_*``                           reset lasts
state registers at reset values    edges e+2 to f+1
``egr_valid``, ``hw_ack`` low      from edge e+2 until set again
``ing_ready``, ``hw_ready`` high   in the cycle that starts at edge f+2
first transfer of a beat offered   edge f+3
in the cycle after ``rst_n``
rises
=================================  ===========================================

Transfers accepted at edge e or earlier that belong to the aborted pages are
discarded, and a transfer accepted at edge e always belongs to them. A write
gets its acknowledge if and only if its acknowledge cycle starts at edge e+1
or earlier, so a write whose acknowledge would fall at edge e+2 or later gets
none. The channel must treat a write without an acknowledge as not applied.

8.2 Reset in each phase
-----------------------

Reset aborts every page in the block. What is lost in each phase is listed
below.

=================================  ===========================================
Phase at reset                     Lost
=================================  ===========================================
no page in the block               the configuration (back to reset values)
FILL of page n                     the beats of page n taken so far, its host
                                   writes, the early-write table
SCORE, rescore, SELECT, drain of   page n, its host writes, its restart count
page n
ENCODE or egress of page n, with   the rest of page n, which ends without
page n+1 started or not            ``egr_last``, and all of page n+1
trailer of page n                  the rest of the trailer of page n, which
                                   ends without ``egr_last``
=================================  ===========================================

In every phase the configuration returns to its reset values, pending and
active, and the sequence numbers restart. The first page after reset is page
0, with sequence number 0, and ``hw_page`` = 0 names it. A partial page on the
egress has no ``egr_last`` and must be discarded by the channel. Macro contents
are not cleared, and nothing that leaves the block depends on them.

======================
9. Concurrent requests
======================

This section gives the outcome wherever two requests can meet on one address
or resource. In every case the content rule of section 7.5 holds.

9.1 Host write and ingress on one line
--------------------------------------

The state of the line is taken at the write's commit edge, s+3 without delay.
A line is half-filled when beat 2L has been written to the page buffer and beat
2L+1 has not, and filled when both have been written. A beat that has been
accepted but not yet written does not count.

================================  ============================================
Line state at the commit          Outcome
================================  ============================================
filled                            written under ``hw_be``, acknowledged
                                  without delay
half-filled                       written under ``hw_be``, with the enables
                                  kept in the early-write table, so that the
                                  ingress writes the second half under the
                                  inverse mask, acknowledged without delay
unfilled                          as half-filled, with both halves written
                                  under the inverse mask
not filled, line already in the   enables ORed into its entry, acknowledged
table                             without delay
not filled, table full with 4     waits until the ingress writes the second
other lines                       half of one of them or of its own line,
                                  with ``hw_ready`` low while the table is
                                  full, and is acknowledged late by the wait
ingress beat of any line due at   the ingress holds its beat one cycle and
a merged commit edge              writes it after the commit
================================  ============================================

The order of a host write and an ingress beat is therefore free. The host
bytes win in either order.

9.2 Host write and scoring read of one line
-------------------------------------------

Scoring reads happen only after FILL, so a write that meets one is never
delayed and commits at s+3. The outcome depends on the edge e at which a
scoring pass first reads the line after its marks were last cleared, at the
page's first data beat or at the start of a rescore sweep that took it.

=============  =============================  ========  =====================
Read edge e    Write at edge e                Data      Line marked dirty
=============  =============================  ========  =====================
before s       not yet accepted               old       yes
s              enters P                       old       yes
s+1            enters C                       old       yes
s+2            enters W                       old       yes
s+3            commits                        old       yes
s+4 or later   committed                      new       no
=============  =============================  ========  =====================

A line marked dirty during SCORE is rescored before SELECT, and the restart
count does not change. A line marked dirty later causes a restart at the end
of SELECT, or is forced raw after 2 restarts. A merged write that commits
during SELECT or a drain always marks its line dirty, because every line has
been read by then.

9.3 Host write and rescore sweep start
--------------------------------------

Let g be the first edge of a rescore sweep, which takes the dirty set R and
clears the marks of its lines. A write commits at edge c.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
c before g                                     the line is in R if it was read
                                               at or before c, and is rescored
                                               with the new data
c = g, line in R                               not marked, and the sweep reads
                                               the new data
c = g, line not in R                           marked dirty, which causes a
                                               restart at the end of SELECT
c after g, line in R, first read by the sweep  not marked, and the sweep reads
after c                                        the new data
c after g, line in R, read by the sweep at or  marked dirty, restart at the
before c                                       end of SELECT
c after g, line not in R                       marked dirty, restart at the end
                                               of SELECT
=============================================  ================================

The sweep of a restart starts at the decision that follows a drain, when no
merged write is in the pipeline, so the cases with c = g arise only for the
sweep that follows SCORE.

9.4 Host write and encoder read
-------------------------------

A host write and an encoder read never meet. The encoder reads a page only
after its close, and no line at the close edge itself. The close follows a
drain that has emptied the write pipeline, and a write accepted after the close
is unmerged and writes nothing. A write to the next page waits until its first
data beat, which comes at the earliest one edge after the encoder has read
line 63.

9.5 Writes around the page window
---------------------------------

The outcomes of writes near the opening and the close of a window are given
below.

=============================================  ================================
Write                                          Outcome
=============================================  ================================
to the next page, before its first data beat   waits in the port register
                                               with ``hw_ready`` low, which
                                               holds back every later write,
                                               and is merged once the page
                                               opens
to the open page, during a restart             merged
to the open page, offered during its last      accepted after the drain, when
drain                                          ``hw_ready`` rises, and
                                               unmerged
to a page after its close, while it is in      unmerged, acknowledged at s+3
ENCODE or waits for the egress
to an older page                               unmerged, acknowledged at s+3
after reset, before the first page             ``hw_page`` = 0 waits for page
                                               0, and 1 to 3 are unmerged
=============================================  ================================

A write to the next page blocks the port until the ingress starts that page.
It cannot block the open page's close, because a drain does not wait for a
write that is not mergeable.

9.6 Two host writes
-------------------

Two host writes meet as below.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
same line, overlapping bytes                   committed in acceptance order,
                                               the later value wins per byte
same unfilled line                             one early-write entry with the
                                               enables ORed
five distinct unfilled lines                   the fifth waits (section 9.1)
writes on consecutive cycles                   one accepted a cycle, one
                                               acknowledge a cycle, in order
=============================================  ================================

9.7 Configuration packets
-------------------------

A configuration packet applies to a page as below.

=============================================  ================================
Packet accepted                                Applies to
=============================================  ================================
before page n's first data beat, with the      page n
buffer free
during the FILL of page n                      page n+1
after the last data beat of page n             waits until the buffer is free,
                                               then page n+1
two packets to one register before a first     the later one
data beat
after reset, before the first page             page 0
=============================================  ================================

A packet cannot be accepted at the same edge as a data beat, so the order of a
packet and a first data beat is always defined.

9.8 Egress back-pressure
------------------------

The effect of ``egr_ready`` held low depends on the part of the page being
sent, as below.

=============================================  ================================
``egr_ready`` low during                       Effect
=============================================  ================================
the header or data of page n                   the encoder stops, so the buffer
                                               stays busy and page n+1 cannot
                                               start until line 63 of page n
                                               is read
the trailer of page n                          page n+1 fills, scores and
                                               selects, and its window can
                                               close, but its header waits for
                                               the last trailer beat of page n
the trailer of page n, as page n+1 opens       the trailer still carries page
                                               n's tag, restart count, data
                                               length and raw-line count
=============================================  ================================

How far the encoder reads ahead of a stalled egress is not specified, so the
cycle in which page n's buffer becomes free is tied to no port event. It is
free no later than the cycle in which page n's trailer beat 0 is first offered.

While page n+1 waits for the egress, a write to it is merged while its window
is open and unmerged after its close. Page n+2 cannot start before page n+1's
encoder has read its lines, so page n+2 never writes page n's bank before
page n's trailer has left.

9.9 Requests in free order
--------------------------

The pairs below do not interact, so their order is free.

* a configuration packet and a host write
* host writes to different lines, apart from the table-full wait
* an ingress beat of page n+1 and an egress beat of page n
* the page tag written into one slot-map bank and the trailer read of the
  other
