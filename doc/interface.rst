Umnak-MOD interface
===================

This page gives every port of ``umnak_mod`` and ``umnak_lane`` and every
register, with what happens where two requests meet on one address or
resource. Formats and behaviour are in :doc:`plan`.

Top-level ports
---------------

All resets are asynchronous inputs, active low, taken through synchronizers.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  =============================================
Port                   Dir    Width   Description
=====================  =====  ======  =============================================
``core_clk``           in     1       1105.92 MHz core clock
``axi_clk``            in     1       552.96 MHz, edge-aligned with ``core_clk``
``dac_clk0`` .. ``7``  in     1       122.88 MHz, one per converter, asynchronous
``core_rst_n``         in     1       core domain reset
``axi_rst_n``          in     1       AXI4-Lite domain reset
``dac_rst_n0`` .. 7    in     1       reset of converter domain N
``scan_en``            in     1       scan shift enable
``scan_mode``          in     1       scan test mode
``scan_in``            in     48      scan chain inputs (see below)
``scan_out``           out    48      scan chain outputs
=====================  =====  ======  =============================================

Scan chains 0 to 31 are the lanes' (lane *n* owns chains 4 *n* to 4 *n* + 3),
chains 32 to 38 are the top's ``core_clk`` chains, chain 39 is ``axi_clk`` and
chains 40 to 47 are ``dac_clk0`` to ``dac_clk7``. In functional mode
``scan_en`` and ``scan_mode`` are low. Each scan port is timed on the clock
of its chain, with a fifth of that clock's period left outside the block in
both modes.

Ingress (AXI4-Stream slave, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  =============================================
Port                   Dir    Width   Description
=====================  =====  ======  =============================================
``s_axis_tvalid``      in     1       word offered
``s_axis_tready``      out    1       word accepted (registered, gated by reset)
``s_axis_tdata``       in     128     four subcarriers, or two header entries
``s_axis_tdest``       in     3       beam of a symbol word
``s_axis_tuser``       in     1       1 on header words
``s_axis_tlast``       in     1       last word of a symbol or header
=====================  =====  ======  =============================================

AXI4-Lite slave (``axi_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  =============================================
Port                   Dir    Width   Description
=====================  =====  ======  =============================================
``s_axil_awvalid``     in     1
``s_axil_awready``     out    1
``s_axil_awaddr``      in     16      byte address
``s_axil_wvalid``      in     1
``s_axil_wready``      out    1
``s_axil_wdata``       in     32
``s_axil_wstrb``       in     4       only all-ones writes take effect
``s_axil_bvalid``      out    1
``s_axil_bready``      in     1
``s_axil_bresp``       out    2       OKAY (0) or SLVERR (2)
``s_axil_arvalid``     in     1
``s_axil_arready``     out    1
``s_axil_araddr``      in     16
``s_axil_rvalid``      out    1
``s_axil_rready``      in     1
``s_axil_rdata``       out    32
``s_axil_rresp``       out    2       OKAY (0) or SLVERR (2)
=====================  =====  ======  =============================================

The slave handles one access at a time. When a write address and a read
address are offered in the same cycle, the write is taken first. The slave
issues an access on the ``axi_clk`` edge after the one on which its last
handshake completes (AW and W for a write, AR for a read).

Converter ports (``dac_clkN``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  =============================================
Port                   Dir    Width   Description
=====================  =====  ======  =============================================
``dac_data0`` .. 7     out    32      sample, Q in 31:16 and I in 15:0, or zero
``dac_valid0`` .. 7    out    1       high in each converter cycle with a sample
=====================  =====  ======  =============================================

Lane ports
----------

Every lane port is registered next to its pin. All lane ports are on
``core_clk``.

=====================  =====  ======  =============================================
Port                   Dir    Width   Description
=====================  =====  ======  =============================================
``core_clk``           in     1
``rst_n``              in     1       synchronous reset, active low, from the top
``sym_start``          in     1       one-cycle symbol start
``feed_valid``         in     1       high for 256 consecutive cycles per start,
                                      fewer if a later start cuts the feed
``feed_data``          in     128     feed word, groups of four (plan, Feed engines)
``prm_valid``          in     1       parameter entry present; steady during feed
``prm_data``           in     64      parameter entry; steady during feed
``cfg_req``            in     1       one-cycle request; one outstanding at a time
``cfg_write``          in     1       1 write, 0 read; with ``cfg_req``
``cfg_addr``           in     10      word address in the lane's window
``cfg_wdata``          in     32      with ``cfg_req``
``cfg_ack``            out    1       one-cycle end of the request
``cfg_rdata``          out    32      read data with ``cfg_ack``, zero otherwise
``out_valid``          out    1       one cycle in 9 while playing
``out_data``           out    32      sample with ``out_valid``
``stat_flags``         out    2       sticky window (bit 0) and delay (bit 1) flags
``scan_en``            in     1
``scan_mode``          in     1
``scan_in``            in     4
``scan_out``           out    4
=====================  =====  ======  =============================================

Address map
-----------

Byte addresses on the AXI4-Lite port. Every register is 32 bits wide, and
address bits 1:0 are ignored for reads and writes. Bits that the register
tables don't list read as zero and ignore writes. An address that maps to
nothing reads zero and ignores writes, with OKAY. A write with a
``s_axil_wstrb`` other than 4'hF ends with SLVERR and no effect at every
address, mapped or not.

================  ==============================================================
Range             Target
================  ==============================================================
0x0000 - 0x00FF   Top registers
0x1000 - 0x8FFF   Lane *n* at 0x1000 x (*n* + 1), a 4 KB window each
0x9000 - 0x9FFF   Every lane at once: writes only; a read ends with SLVERR
================  ==============================================================

Top registers
~~~~~~~~~~~~~

============  ========  ====  =================================================
Address       Name      Dom.  Fields
============  ========  ====  =================================================
0x0000        ID        axi   RO 0x554D_0001
0x0004        SCRATCH   axi   RW, reset 0
0x0010        CTRL      core  bit 0 run (RW)
0x0014        STATUS    core  W1C: 7:0 underrun per beam, 15:8 framing per beam,
                              16 header late, 17 header framing
0x0018        POSITION  core  RO: 3:0 symbol index, 31:16 slot number
0x001C        FIFO      core  W1C: 7:0 overflow per lane, 15:8 underflow per lane
0x0020        LANES     core  RO: 7:0 window flag, 15:8 delay flag, per lane
                              (sticky in the lane, cleared there)
0x0024        MUTE      core  RW: 7:0 mute per beam, reset 0
============  ========  ====  =================================================

Writing 1 to ``CTRL.run`` while it is set has no effect. POSITION holds the
symbol index and slot number of the latest symbol start. It reads zero before
the first start of each run and while the run bit is clear. A STATUS or FIFO
flag that is set in the same cycle as a write clears it stays set.

The ``core`` registers and the lane windows are reached through the bridge.
An access issued while the core domain is in reset ends with SLVERR and no
effect, and a read returns zero. An access that is under way when
``core_rst_n`` falls can end with SLVERR, with or without its effect, or with
OKAY once the core domain has executed it. For example, a TWIDDLE write whose
reset falls after the write has reached its lane ends with SLVERR, and the
table holds the written word. A read that the core domain executed on the
edge of the fall ends with OKAY and the data from before the reset.

MUTE came with release 1.1's beam mute ECO. While bit *n* is set, ``dac_dataN``
carries a zero word in place of every sample and ``dac_validN`` keeps exactly
the pattern it has unmuted. The lane, the feed, the stream, the FIFO's fill
and every flag run as before, so clearing the bit brings back the model's
samples with none lost or repeated. A change takes effect at one sample
boundary, a few samples after the write's BVALID, within the bound that the
plan derives (plan, Beam mute). Only the core reset clears MUTE. An AXI reset or a
converter reset leaves it as it is, and a muted beam stays muted through a
FIFO flush.

Lane registers
~~~~~~~~~~~~~~

Offsets within a lane's window.

==============  ============  =================================================
Offset          Name          Fields
==============  ============  =================================================
0x000           LSTATUS       W1C: bit 0 window, bit 1 delay
0x004           XFORM_LAST    RO: cycles from ``sym_start`` to the last write
0x008           XFORM_MAX     RO largest since cleared; any write clears it
0x400 - 0x7FC   TWIDDLE       entry (offset - 0x400) / 4, RW
0x800 - 0xBFC   COEF          word (offset - 0x800) / 8: +0 bits 31:0, +4 bits
                              63:32, RW
==============  ============  =================================================

A write of COEF bits 31:0 is held in the lane and written to the table with
the next write of bits 63:32, of any word. The held bits stay held, and are
used again by every later write of bits 63:32, until the next write of bits
31:0. A read returns the table's bits.
A LSTATUS flag that is set in the same cycle as a write clears it stays set,
and a transform count that arrives with a write to XFORM_MAX becomes its new
value.

Where requests meet
-------------------

====================================  ==========================================
Case                                  Outcome
====================================  ==========================================
Ingress word and feed engine on one   The feed engine goes first; the word waits
grid bank                             with ``s_axis_tready`` low.
Header word while the inactive slot   The word waits.
bank is loaded
COEF access and interpolator read     The interpolator goes first; the access
                                      takes the next free cycle, at most 9
                                      cycles later. A sample whose coefficient
                                      read comes after the write uses the new
                                      word. Which sample that is, is free.
TWIDDLE access and the transform      The transform goes first; the access
                                      waits until the transform ends, at most
                                      about 5,700 cycles. During the feed the
                                      access is served at once.
Write and read offered together on    The write is taken first.
AXI4-Lite
AXI4-Lite access to a core resource   SLVERR, no effect, read data zero.
in core reset
A core access under way when          SLVERR with or without the access's
``core_rst_n`` falls                  effect, or OKAY once the core domain
                                      has executed it (see Top registers).
                                      The core domain starts no access once
                                      the reset's synchronizer shows the
                                      fall, two ``core_clk`` edges after it.
An access taken by the AXI4-Lite      Issued if ``axi_rst_n`` is still high at
slave when ``axi_rst_n`` falls        the edge of its last handshake, dropped
                                      with no effect if the port fell before
                                      that edge. A fall at that edge may do
                                      either. A transfer is taken whole or
                                      refused whole, and nothing reaches the
                                      core domain that the port did not take.
A core access issued before           It completes in the core domain and its
``axi_rst_n`` falls                   response is lost. The next core access
                                      waits until it has completed.
Header for a slot that is still in    Cannot happen: headers go to the inactive
use                                   bank only, and wait while it is loaded.
Transfer offered in the cycle a       Refused: its ready output is already low.
reset port falls
MUTE write and a sample of a beam     The sample follows the setting in force
whose bit it changes                  when its word is written into the FIFO,
                                      whole. Words written up to the core edge
                                      on which BVALID rises follow the old
                                      setting, later ones the new.
====================================  ==========================================
