Llanidloes-ATTN interface
=========================

This document gives what is seen at the ports and registers of ``attn_tile``,
fully enough to verify the tile from outside. The arithmetic is in the
specification (*Llanidloes-ATTN attention tile*).

Ports
-----

Every stream port is valid/ready: a beat moves at a rising ``clk`` edge at
which both are high. A valid output, once high, stays high with its data
unchanged until the beat moves, except in reset. The AXI4-Lite port is on
``clk_ctl``. Every other signal is on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - south, centre
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, synchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - south
     - control reset, active low, synchronous to ``clk_ctl``
   * - ``ctl_phase``
     - in
     - 1
     - south
     - marks the ``clk_ctl`` rising edges, one cycle ahead
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - south
     - scan shift; ``scan_en`` is 0 in functional mode
   * - ``q_valid``, ``q_ready``, ``q_data``
     - in, out, in
     - 1, 1, 256
     - west
     - query groups
   * - ``kv_valid``, ``kv_ready``, ``kv_data``
     - in, out, in
     - 1, 1, 512
     - north
     - KV fill from the fetch engine
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - north
     - block descriptors
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_data``
     - out, in, out
     - 1, 1, 64
     - north
     - fetch requests
   * - ``part_valid``, ``part_ready``, ``part_data``, ``part_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - east
     - partials; ``part_last`` marks the last beat of a partial
   * - ``s_axi_*``
     - 
     - 
     - west
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot``

``ctl_phase`` is driven high in every other ``clk`` cycle. The ``clk_ctl``
rising edge is the ``clk`` edge that ends the cycle after the one in which
``ctl_phase`` was high, since the phase is registered once.

From release 2.1 ``q_ready``, ``desc_ready`` and ``kv_ready`` come from
registers at their pins. ``q_ready`` is the OR of two such registers, the one
for header beats gated by ``CTRL.enable``. Each pin equals release 2.0's in
every cycle, and no valid, ready or latency rule changes. Releases 2.2 and
2.3 change no rule at the ports either. Where release 2.1 stalls behind empty
partials, their transfers come in the same order and sooner.

Query stream
------------

A group is one header beat followed by ``R`` rows of four beats. Beat ``c`` of
row ``r`` holds dimensions ``32c`` to ``32c + 31``, byte ``i`` (bits ``8i + 7``
to ``8i``) being dimension ``32c + i``, as E4M3 codes.

.. list-table:: Group header beat
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - ``R - 1``, so ``R`` is 1 to 16
   * - 8:4
     - ``kexp_diag``, signed
   * - 31:16
     - group tag
   * - 255:32, 15:9
     - ignored

``q_ready`` is low for a header while ``CTRL.enable`` is 0 or while both
context slots are held. A header offered at the edge that commits a write to
``CTRL`` sees the value before the write. ``q_ready`` is low for a row beat
until that row of the query macro is free, as the specification's scheduling
section says.

Descriptors
-----------

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - block id
   * - 55:32
     - start distance ``D``, signed
   * - 60:56
     - ``kexp``, signed
   * - 61
     - ``last``, the last block of the group
   * - 63:62
     - ignored

``kexp`` and ``kexp_diag`` are trusted: the tile does not check that the
key values obey them.

Descriptors belong to groups in order. The descriptors of a group may arrive
before its header, and are accepted up to the depth of the descriptor queue.

Fetch requests and fill
-----------------------

.. list-table:: Fetch request
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - block id
   * - 32
     - buffer half
   * - 63:33
     - zero

The fetch engine answers requests in the order given, each with 512 fill beats
on ``kv_``: the K beats of keys 0 to 127, then the V beats. Beat ``2j`` of each
half holds dimensions 0 to 63 of key ``j`` and beat ``2j + 1`` dimensions 64 to
127, byte ``i`` being dimension ``i`` or ``64 + i``. At most two requests are
outstanding. ``kv_ready`` may be low at any time, and the fill may pause.

Partials
--------

A partial is a header beat followed, for a computed row, by 16 beats of 8 FP32
outputs: beat ``b`` holds outputs ``8b`` to ``8b + 7``, output ``8b + i`` in
bits ``32i + 31`` to ``32i``. An empty partial is the header beat alone.
``part_last`` is high on the last beat of each partial. With ``part_ready``
high, a computed partial sends one data beat every 9 to 11 cycles, about 152
cycles for its 17 beats.

.. list-table:: Partial header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - group tag
   * - 47:16
     - block id
   * - 51:48
     - row
   * - 52
     - empty: the block was skipped
   * - 63:53
     - zero
   * - 95:64
     - running max ``m``, int32
   * - 127:96
     - running sum, FP32
   * - 255:128
     - zero

Partials leave in descriptor order, rows of a block in order, for rows 0 to
``R - 1`` of every block of the group.

Registers
---------

The registers are on ``clk_ctl``. Addresses are byte addresses, and bits 1:0
are ignored. A write honours ``s_axi_wstrb``. An address that is not in the
table reads 0 and answers SLVERR (``2'b10``) to reads and writes, and the write
has no effect. Every other access answers OKAY, and a write to a read-only
register changes nothing.

The table gives the map of release 1.2. Release 2.0, the 1.3 GHz grade, has
the same map with ``ID`` version 3 (0x41540320), release 2.1 with ``ID``
version 4 (0x41540420), release 2.2 with ``ID`` version 5 (0x41540520),
release 2.3 with ``ID`` version 6 (0x41540620), and release 1.1 with ``ID``
version 1 (0x41540120).
Release 1.0 has no ``PERF_SKIPS`` and its ``ID`` gives version 0 (0x41540020),
so it answers 0x020 as an unmapped address: a read returns 0 with SLVERR, and a
write answers SLVERR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x41540220
     - 31:16 0x4154, 15:8 version 2 (release 1.2), 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``: the core takes a new group header only while it is set
   * - 0x008
     - ``SHIFT``
     - RW
     - 0
     - 3:0 head shift ``s``
   * - 0x00C
     - ``MARGIN``
     - RW
     - 0
     - 31:0 skip margin, unsigned, units of 2^-8
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0x4 (0 during the core reset)
     - 0 ``nan`` (write 1 to clear), 1 ``busy`` (a group is held), 2
       ``idle`` (no group, no descriptor, no fill, no partial in flight)
   * - 0x014
     - ``PERF_READS``
     - RO
     - 0
     - K read cycles since the core reset or the last clear
   * - 0x018
     - ``PERF_WINDOW``
     - RO
     - 0
     - cycles from the first to the last K read since the core reset or the
       last clear, both included
   * - 0x01C
     - ``PERF_CLEAR``
     - WO
     - 
     - writing any value clears the counters, reads 0
   * - 0x020
     - ``PERF_SKIPS``
     - RO
     - 0
     - block descriptors skipped, by the bound test or as fully masked,
       since the core reset or the last clear (release 1.1)

``STATUS.nan`` is set by a NaN code (0x7F or 0xFF) in a byte of an
accepted query row beat or fill beat. Header beats never set it, and every
fill beat of a fetched block counts, masked keys included.

A NaN code sets ``STATUS.nan`` two ``clk`` edges after its beat is accepted.
A write of 1 clears the bit at the first ``clk`` edge after the ``clk_ctl``
edge that commits the write, and a NaN code accepted at the committing edge
or one ``clk`` cycle before it leaves the bit set. A write to ``PERF_CLEAR``
clears the counters whatever its strobes, at the first ``clk`` edge after the
``clk_ctl`` edge that commits the write. Each counter is 32 bits wide and
wraps from 2^32 - 1 to 0.

Bits not listed in ``CTRL``, ``SHIFT`` and ``STATUS`` read 0 and ignore
writes.

The core is idle from the edge that takes the last partial beat of all
accepted headers and descriptors until the next header or descriptor is
accepted, and a read accepted at ``clk`` edge E returns ``STATUS.idle`` as it
stood after ``clk`` edge E - 2.

``PERF_SKIPS`` counts a descriptor at the ``clk`` edge at which the
scheduler registers its skip test result. A skip registered at the edge at
which a clear takes effect is not counted, so the counter reads 0 after
that edge. As for ``PERF_SKIPS``, a K read at the edge at which a clear takes
effect is not counted, and ``PERF_WINDOW`` starts again at the next K read.

``STATUS.nan`` and the counters are in the core domain. They are cleared by
``rst_n`` and not by ``ctl_rst_n``. When a NaN code arrives in the same cycle as
the clear of ``STATUS.nan``, the bit ends set. The control registers are
cleared by ``ctl_rst_n`` and not by ``rst_n``.

AXI transfers
~~~~~~~~~~~~~

The slave takes one write and one read at a time. The write address and data
may arrive in either order or together, and the write takes effect at the
``clk_ctl`` edge at which the later of the two is accepted. The response
follows in a later cycle and is held until ``s_axi_bready``. A read returns the
value at the edge at which its address is accepted, so a read accepted at the
same edge as a write to the same register returns the old value. Read and
write channels are otherwise independent, and their order is free.

Resets at the ports
-------------------

Each reset is registered once at entry. While the registered core reset is
active, ``q_ready``, ``kv_ready``, ``desc_ready``, ``fetch_valid`` and
``part_valid`` are low. While the registered control reset is active,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low. A port may accept a transfer from the first cycle after
the registered reset ends, and a transfer offered in that cycle completes
normally, at once or later. The minimum reset lengths are in the
specification's reset section.

A core reset drops whatever the tile holds: groups, descriptors, fetches not
yet answered, fill beats, and partials not yet sent. The outside stream
partners are reset with it. A control reset drops any AXI transfer in flight,
and the AXI interconnect is reset with it. Traffic on the core ports continues
through a control reset, but no new group header is taken once ``CTRL.enable``
has been cleared.
