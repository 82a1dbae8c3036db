================
rob_rx interface
================

rob_rx has four groups of ports: the lanes from the PHY on the west edge, the
packet output to the memory controller on the east edge, the AXI4-Lite
register target on the north edge, and the clocks, resets and scan ports. The
line code, frame and store rules behind these ports are in the rob_rx plan.
The top has one parameter, EB_DEPTH (default 10, legal 6 to 12).

Ports
=====

Input budgets give the latest arrival after the clock edge at the pin, and
output budgets the external delay that the output must leave room for. The
earliest arrival is 0 ps in every case.

=================  ===  =====  ========  ===================================================  ==================
Port               Dir  Width  Clock     Meaning                                              Budget
=================  ===  =====  ========  ===================================================  ==================
``rx_clk0..3``     in   1      own       recovered lane clock, 830.078 MHz +/-200 ppm         clock
``rx_rst_n0..3``   in   1      async     lane reset, active low                               16 ns low at least
``rx_data0..3``    in   64     rx_clkN   lane bits, bit 0 received first                      input, 420 ps
``core_clk``       in   1      own       1.0625 GHz                                           clock
``core_rst_n``     in   1      async     core reset, active low                               16 ns low at least
``cfg_clk``        in   1      own       ``core_clk`` / 2, rising edges aligned               clock
``cfg_rst_n``      in   1      async     register reset, active low                           16 ns low at least
``s_axi_awaddr``   in   12     cfg_clk   write byte address                                   input, 850 ps
``s_axi_awvalid``  in   1      cfg_clk   write address valid                                  input, 850 ps
``s_axi_awready``  out  1      cfg_clk   write address ready                                  output, 850 ps
``s_axi_wdata``    in   32     cfg_clk   write data                                           input, 850 ps
``s_axi_wstrb``    in   4      cfg_clk   write byte strobes                                   input, 850 ps
``s_axi_wvalid``   in   1      cfg_clk   write data valid                                     input, 850 ps
``s_axi_wready``   out  1      cfg_clk   write data ready                                     output, 850 ps
``s_axi_bresp``    out  2      cfg_clk   write response, OKAY 0 or SLVERR 2                   output, 850 ps
``s_axi_bvalid``   out  1      cfg_clk   write response valid                                 output, 850 ps
``s_axi_bready``   in   1      cfg_clk   write response ready                                 input, 850 ps
``s_axi_araddr``   in   12     cfg_clk   read byte address                                    input, 850 ps
``s_axi_arvalid``  in   1      cfg_clk   read address valid                                   input, 850 ps
``s_axi_arready``  out  1      cfg_clk   read address ready                                   output, 850 ps
``s_axi_rdata``    out  32     cfg_clk   read data                                            output, 850 ps
``s_axi_rresp``    out  2      cfg_clk   read response, OKAY 0 or SLVERR 2                    output, 850 ps
``s_axi_rvalid``   out  1      cfg_clk   read data valid                                      output, 850 ps
``s_axi_rready``   in   1      cfg_clk   read data ready                                      input, 850 ps
``out_valid``      out  1      core_clk  a packet is offered on ``out_data``                  output, 470 ps
``out_ready``      in   1      core_clk  the request queue takes the packet                   input, 470 ps
``out_data``       out  576    core_clk  {line[511:0], header[63:0]}                          output, 470 ps
``scan_en``        in   1      any       scan shift enable, 0 in functional use               shift, 1.5 ns
``scan_in``        in   20     chain's   scan chain inputs                                    shift, 1.5 ns
``scan_out``       out  20     chain's   scan chain outputs, 0 until the chains are stitched  shift, 1.5 ns
=================  ===  =====  ========  ===================================================  ==================

Inside the block this leaves 1204.465 - 420 - 36 = 748 ps from ``rx_data`` to
its first register at the fastest lane clock, 941.176 - 470 - 28 = 443 ps for
``out_data`` and ``out_valid`` from the clock and for ``out_ready`` to its
registers, and 1882.352 - 850 - 28 = 1,004 ps on each AXI path.

Lanes
=====

Each ``rx_dataN`` carries 64 bits of one lane per ``rx_clkN`` cycle, bit 0
first, with no word alignment to the 66-bit blocks. The two lanes of a link
must have the same mean frequency, and the skew between them must be within
EB_DEPTH - 4 blocks, which is six at the default depth (the specification
asks for four). Beyond that the rob_rx plan (Elastic buffer, Skew tolerance)
says what happens. Lane data is ignored while the lane is in reset and until
it has locked. A lane clock may stop outside a reset, as on a loss of signal
at the PHY. On a deskewed link the partner lane's buffer then overflows,
which sets the partner's OVERFLOW bit and counts one DESKEW_LOST, and the
link acquires again on the marker words after the clock runs and the lane is
locked.

Packet output
=============

``out_valid``, ``out_ready`` and ``out_data`` follow the usual valid and ready
rules on ``core_clk``:

* A packet is transferred at a rising edge at which both ``out_valid`` and
  ``out_ready`` are high. One transfer is one whole packet.
* Once ``out_valid`` is high it stays high, with ``out_data`` unchanged, until
  the transfer. Only a core reset takes it low earlier, from the first cycle
  in which ``core_reset`` is high.
* ``out_valid`` does not wait for ``out_ready``, which may be low for any
  number of cycles and may change in any cycle.
* For each requester (``out_data[7:0]``) the packets come out in sequence
  order with no gap and no repeat, except where a window command skipped
  sequences or a core reset set the head back to 0. The order between
  requesters is free.

Register target
===============

``cfg_regs`` is an AXI4-Lite target with 12-bit byte addresses and 32-bit
data, without the protection signals.

* It serves one transaction at a time. The next address is accepted only after
  the previous response has been taken.
* The write address and data may come in either order. A write acts once both
  have been taken. When a write and a read are raised together, the write is
  served first.
* The response (``s_axi_bvalid`` or ``s_axi_rvalid``) comes within four
  ``cfg_clk`` cycles of the last handshake, and is held until it is taken.
* A read gives the registers' values in the ``cfg_clk`` cycle after its
  address handshake. A write acts in the cycle after the later of its two
  handshakes, so a read whose address handshake is in that cycle or later
  sees it. With the target idle its readies are low. The edge that first sees
  a valid raises the readies of its transaction (both write readies for
  either write valid), so the handshake is at the next edge.
* Every register is 32 bits at a word-aligned address. An address whose bits
  1:0 are not zero is unused.
* SLVERR is returned, with read data 0 and no effect, for a read of an unused
  address or of WINDOW_CMD, and for a write to an unused or read-only address.
  WINDOW_CMD has its own refusals (Window command below).

Register map
============

L is the link (0 or 1), R the drop reason and C the context (requester, 0 to
31). Bits not named read 0.

==================  =============  ======  ==========  =======================================================
Address             Name           Access  Reset       Fields
==================  =============  ======  ==========  =======================================================
0x000               ID             RO      0x524F4252  [31:0] block identity
0x004               LANE_STATUS    RO      lock        [3:0] block lock per lane, [7:4] marker seen per lane
0x008               LINK_STATUS    RO      0           link 0: [0] deskewed, [1] lane B leads, [4:2] skew;
                                                       link 1: [16], [17], [20:18]
0x00C               OVERFLOW       RW1C    0           [3:0] sticky elastic buffer overflow per lane,
                                                       [11:8] LOCK_LOST, sticky lock loss per lane
                                                       (releases 1.4 and 1.5)
0x010               WINDOW_CMD     WO      none        [4:0] context, [7] force, [19:8] new head,
                                                       [31:20] expected head
0x014               WINDOW_STATUS  RO      0           [0] busy, [2:1] last result, [15:8] packets discarded
0x100 + 0x40L + 4R  DROP           RO      0           [15:0] drops of reason R on link L, saturating
0x120 + 0x40L       ACCEPTED       RO      0           [15:0] packets of link L written to the store, wrapping
0x124 + 0x40L       LONE_MARKER    RO      0           [15:0] lone markers on link L, saturating
0x128 + 0x40L       DESKEW_LOST    RO      0           [15:0] deskew losses on link L, saturating
0x200 + 4C          CONTEXT        RO      0           [11:0] head, [31:16] bitmap by slot
==================  =============  ======  ==========  =======================================================

Drop reasons R are 0 crc, 1 sync, 2 start, 3 requester, 4 window, 5 stale, 6
duplicate and 7 aborted, as defined in the rob_rx plan (Frame, and Store and
scanner). Every dropped packet is counted once, under one reason, on the link
that carried it. A bad-CRC packet is counted as crc whatever its requester.

Status
------

* LANE_STATUS[3:0] is each lane's lock, taken through a two-flop synchronizer
  into ``cfg_clk`` with no reset of its own, so it follows the lane within
  three ``cfg_clk`` cycles, also just after a cfg reset. LANE_STATUS[7:4] is
  set when the deskew pops a marker of that lane and cleared when the lane
  loses lock and by a core reset.
* LINK_STATUS gives, per link, whether it is deskewed, and whether lane B
  leads and the skew, both latched at acquisition, cleared by a core reset
  and held until the next acquisition. The skew saturates at 7 and reads
  within two blocks of the true skew, except at the first acquisition after
  a core reset, where it can read up to five blocks lower still, because the
  two lanes' buffers restart at different times (rob_rx plan, Deskew, Hold
  limit). Below two blocks either lane may be named as leading.
* LONE_MARKER counts each marker word of a deskewed link with a marker on
  one lane only, and each hold of acquisition that ends in an overflow of the
  held lane (rob_rx plan, Deskew, Hold limit). A restart that ends between
  the two markers of one word can so count one lone marker.
* Above the skew tolerance a link may still run without loss close to it.
  Further up, to about EB_DEPTH + 3 blocks, it acquires at every marker
  word and its leading lane then overflows while deskewed: each marker period
  sets that lane's OVERFLOW bit and counts one DESKEW_LOST. Beyond that it
  stays not deskewed and counts about two lone markers every marker period,
  with OVERFLOW clear (rob_rx plan, Deskew, Hold limit).
* An OVERFLOW bit is set by an overflow of that lane's elastic buffer while
  its link is deskewed, which loses link words. An overflow during
  acquisition loses nothing and counts as a lone marker instead, and no
  reset or restart sets the bit. The
  core's one-cycle pulse is stretched to two core cycles so that a
  ``cfg_clk`` edge sees it. The bit stays set until a write of 1 to it with
  ``s_axi_wstrb[0]`` high, or a cfg reset. A core reset does not clear it.
* A LOCK_LOST bit (OVERFLOW[11:8], releases 1.4 and 1.5) is set in every
  ``cfg_clk`` cycle in which its lane's lock, as LANE_STATUS[3:0] reads it,
  is 0, and shows in a read from the next cycle on. It stays set until a write
  of 1 to it with ``s_axi_wstrb[1]`` high acts in a cycle in which
  LANE_STATUS[3:0] reads the lane locked. A write in a cycle in which it reads
  the lane unlocked leaves the bit set, and since that status follows the lane
  by up to three cycles, so does a write in the first cycles after the lane
  locks again. A cfg reset clears the bit and a core reset does not. After a
  cfg reset it reads 0 until its lane is seen unlocked, and after every lock
  loss, lane reset or rx reset it reads 1 until cleared. Every lock loss that
  is seen in or after the cycle of a clearing write is so read as 1 by every
  later read until the next clear. A loss that ends between a read and the
  next clear is cleared with it, so firmware clears a bit first and then
  polls it. The OVERFLOW bits and the LOCK_LOST bits are cleared
  independently, each by its own byte strobe. In releases 1.0 to 1.3,
  OVERFLOW[11:8] reads 0.

Counters
--------

Counters live in the core domain and are read directly, since ``cfg_clk`` and
``core_clk`` are synchronous. A read gives the value in one core cycle during
the access. An accept or a window, stale or duplicate drop is counted one
core cycle after the write that decided it. Counters clear on a core reset
only.

Context view
------------

CONTEXT gives the head of context C and its arrival bitmap by slot: bit 16 + s
is set when the stored packet whose sequence is s modulo 16 lies inside the
window, that is sequence head + ((s - head) mod 16). Head and bitmap are
taken in the same core cycle.

Window command
--------------

A write to WINDOW_CMD starts a window reset of the context in [4:0], with
the rules of the rob_rx plan (Window reset).

* The write is refused with SLVERR, and has no effect, when a command is busy,
  when the core is in reset, or when any byte strobe is low.
* Otherwise it is accepted with OKAY, and WINDOW_STATUS[0] (busy) is set by
  the time the response is given.
* When the command has acted, busy falls and WINDOW_STATUS[2:1] gives the
  result: 1 applied, 2 not applied (the head differed from the expected head
  and force was 0). [15:8] gives the number of stored packets discarded, 0
  when not applied.
* A core reset while the request is pending cancels it: busy falls, the
  result is 3 (cancelled) and [15:8] is 0. This holds even when the core had
  already acted, because the core reset has since set every head to 0.
* The result 0 means that no command has completed since the last cfg reset.
* While the core runs, a command acts within 64 core cycles of its write
  response.

Resets at the ports
===================

Each reset port is asynchronous and must be held low for at least 16 ns. What
each reset clears, and when the elastic buffers restart, is in the rob_rx plan
(Resets). A transfer in the cycles before the reset reaches its domain
completes normally, and from the first cycle after the reset has left, every
port of the domain takes transfers normally.

Where requests meet
===================

=============================================  ==========================================================================
Case                                           Outcome
=============================================  ==========================================================================
both framers want one bank group               Link 0 is written first and link 1 in the group's next free cycle. Neither
                                               waits more than three cycles and no packet is lost.
one packet on both links                       Released once. The other copy is dropped as duplicate while the first is
                                               stored, or as stale once it has been released. Which copy is kept, and so
                                               which link counts the drop, follows arrival and is free.
window reset and a waiting or late write       The reset acts only in a cycle with no write attempt for its context. A
                                               write that waits across it is checked against the new head and bitmap,
                                               so no packet is stored under one window and released under the other.
window reset and a pick in flight              A packet picked before the command was taken is released. Its pick moved
                                               the head, so a command that expected the old head is not applied unless
                                               forced. Later picks of the context wait until the command has acted.
window command while one is busy               Refused with SLVERR. The busy command and WINDOW_STATUS are unchanged.
window command and a core reset                A pending command is cancelled (result 3), and a write during the reset
                                               is refused with SLVERR. No command acts after the core reset.
window command and a cfg reset                 The request is withdrawn. If the core had taken it, it acts once and its
                                               result is not reported. WINDOW_STATUS reads 0 after the reset.
register access during a cfg reset             No handshake: the AXI readies and valids are low. A transaction in
                                               progress is dropped without a response.
register access during a core reset            Served. Counters, LINK_STATUS, LANE_STATUS[7:4] and CONTEXT read 0, and
                                               WINDOW_CMD is refused with SLVERR.
register access during a lane reset            Served. The lane's lock bit reads 0 within three ``cfg_clk`` cycles.
OVERFLOW clear and a new overflow              The bit stays set.
LOCK_LOST clear while the lane is unlocked     The bit stays set (releases 1.4 and 1.5).
``out_ready`` low for long                     ``out_valid`` and ``out_data`` hold. The FIFO fills, picks stop, and the
                                               store goes on accepting every packet inside its window. Packets beyond a
                                               context's window are dropped as window. When ``out_ready`` rises the
                                               store drains at one packet per cycle, with nothing lost or repeated.
=============================================  ==========================================================================
