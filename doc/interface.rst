Peony-S3D interface
===================

Peony-S3D (top module ``peony_s3d``) is seen from outside through five
interfaces: two video inputs, one plane DMA input, two write-back outputs,
the register ring and the test port. This note gives every port, the
register map and the ring protocol, and it states the outcome wherever two
requests can meet on one register or resource. The behaviour behind the
ports is defined in the Peony-S3D specification.

Ports
-----

Every video, DMA and write-back port is registered at the block edge. All
valid/ready ports follow the usual rule: a transfer happens on a rising
pclk edge where both valid and ready are high, valid never waits for ready,
and data is held while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - pclk
     - in
     - 1
     -
     - pixel clock, 1.1 GHz
   * - prst_n
     - in
     - 1
     - async
     - pclk domain reset, active low
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to pclk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring domain reset, active low
   * - scan_clk
     - in
     - 1
     -
     - 800 MHz shift source from the test controller
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode (reset bypass, memory bypass)
   * - scan_in
     - in
     - 16
     - shift_clk(g)
     - scan chain inputs, chains 4g to 4g+3 in group g
   * - scan_out
     - out
     - 16
     - shift_clk(g)
     - scan chain outputs
   * - scan_phase
     - out
     - 4
     - scan_clk
     - one-hot shift phase: bit g is high in the scan_clk cycle whose
       high half clocks group g, and all bits are low while no group is
       clocked (scan_en low and the two retiming cycles)
   * - vin_l_valid, vin_r_valid
     - in
     - 1
     - pclk
     - pixel valid, left and right eye
   * - vin_l_ready, vin_r_ready
     - out
     - 1
     - pclk
     - pixel ready
   * - vin_l_data, vin_r_data
     - in
     - 30
     - pclk
     - pixel, Y in [29:20], Cb in [19:10], Cr in [9:0]
   * - vin_l_sof, vin_r_sof
     - in
     - 1
     - pclk
     - first pixel of a frame
   * - vin_l_eol, vin_r_eol
     - in
     - 1
     - pclk
     - last pixel of a line
   * - dma_valid
     - in
     - 1
     - pclk
     - plane DMA beat valid
   * - dma_ready
     - out
     - 1
     - pclk
     - plane DMA ready
   * - dma_data
     - in
     - 128
     - pclk
     - 16 palette indices, index of the lowest position in [7:0]
   * - dma_plane
     - in
     - 1
     - pclk
     - plane of the beat
   * - dma_last
     - in
     - 1
     - pclk
     - last beat of a plane line
   * - wb_l_valid, wb_r_valid
     - out
     - 1
     - pclk
     - packed pixel valid
   * - wb_l_ready, wb_r_ready
     - in
     - 1
     - pclk
     - write-back ready
   * - wb_l_data, wb_r_data
     - out
     - 30
     - pclk
     - packed pixel, same field order as the input
   * - wb_l_tag, wb_r_tag
     - out
     - 4
     - pclk
     - placement tag
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - ring byte in
   * - ring_in_strobe
     - in
     - 1
     - ring_clk
     - ring byte in is part of a packet
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - ring byte out
   * - ring_out_strobe
     - out
     - 1
     - ring_clk
     - ring byte out is part of a packet

Register ring
-------------

The ring carries one byte a ring_clk cycle with a strobe. A packet is five
consecutive bytes with the strobe high, and packets are separated by at
least one cycle with the strobe low. The first byte of a packet is the one
whose strobe is high after a cycle with the strobe low.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - destination node; this block is node 0x53
   * - 1
     - command: bit 7 write (1) or read (0), bit 0 done, bits 6 to 1 zero
   * - 2
     - register address, bits 15 to 8
   * - 3
     - register address, bits 7 to 0
   * - 4
     - data: the write data, or the read data placed by the node

The node forwards every byte, strobe included, from ring_in to ring_out
with a delay of exactly two ring_clk cycles. A packet for another node,
and every byte while the ring domain is in reset, passes unchanged. For a
packet addressed to this block whose done bit arrives clear, the node
serves it:

* read: byte 4 leaves with the register's value and byte 1 with the done
  bit set;
* write: the register is written and byte 1 leaves with done set, unless
  the write is refused (see below), when the packet passes unchanged.

A packet that arrives with done already set passes unchanged. Packets are
served in ring order, so a read that follows a write to the same register
returns the written value (for a register that reads back). A write to a
configuration register, a palette alpha byte or SYNC_ERRORS is handed to
the pclk domain by a handshake, which is in progress from the node taking
the write's data byte until the pclk side's acknowledge comes back. While
a handshake is in progress every write is refused, whatever its address,
because the node must decide before the address is complete; software
checks the returned done bit and sends the packet again. With pclk at its
period, a write whose packet starts at least 16 ring_clk cycles after the
start of the last accepted write to a configuration register, a palette
alpha byte or SYNC_ERRORS is never refused. A read is never refused.
Outside a handshake, a write to a read-only or unused address, or to ID,
is accepted (done set) and changes nothing, and a write to a staging
register is accepted and stays in the ring domain.

Registers
---------

Addresses are 16 bits. Unused addresses, and unused bits of a register,
read 0. Multi-byte fields are split into a low byte at the lower address
and a high byte at the next, and the high byte's unused bits read 0.
Configuration registers take effect at the next frame boundary (see the
specification's Configuration section).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x53
     - block identifier
   * - 0x0001
     - CONTROL
     - RW
     - 0x00
     - bit 0 layout (0 side-by-side, 1 frame-packed), bit 1 plane 0
       enable, bit 2 plane 1 enable
   * - 0x0002, 0x0003
     - HEIGHT
     - RW
     - 2160
     - frame height in lines, 12 bits (4 to 4095)
   * - 0x0004, 0x0005
     - THRESHOLD
     - RW
     - 1536
     - reliability threshold on the best SAD, 14 bits
   * - 0x0006, 0x0007
     - MARGIN
     - RW
     - 64
     - reliability margin to the runner-up SAD, 14 bits
   * - 0x0008
     - SMOOTHING
     - RW
     - 2
     - smoothing shift k, bits 2 to 0
   * - 0x0009
     - PLACE_MARGIN
     - RW
     - 2
     - signed disparity added in front of the measured depth
   * - 0x000A
     - COMFORT_NEAR
     - RW
     - 60
     - signed, largest placement disparity
   * - 0x000B
     - COMFORT_FAR
     - RW
     - -20 (0xEC)
     - signed, smallest placement disparity
   * - 0x000C
     - DEFAULT_PLACE0
     - RW
     - 0
     - signed default placement disparity of plane 0
   * - 0x000D
     - DEFAULT_PLACE1
     - RW
     - 0
     - signed default placement disparity of plane 1
   * - 0x0010 + 8r + 0, 1
     - REGION_X0(r)
     - RW
     - 0
     - left column of region r, 12 bits
   * - 0x0010 + 8r + 2, 3
     - REGION_X1(r)
     - RW
     - 0
     - right column, inclusive
   * - 0x0010 + 8r + 4, 5
     - REGION_Y0(r)
     - RW
     - 0
     - top line
   * - 0x0010 + 8r + 6, 7
     - REGION_Y1(r)
     - RW
     - 0
     - bottom line, inclusive
   * - 0x0050 + r
     - REGION_CONTROL(r)
     - RW
     - 0
     - bit 0 enable, bit 1 plane
   * - 0x0060 + 2r
     - DEPTH(r)
     - RO
     - 0
     - signed smoothed depth of region r, rounded
   * - 0x0061 + 2r
     - PLACE(r)
     - RO
     - 0
     - signed placement disparity p of region r
   * - 0x0070
     - SYNC_ERRORS
     - RO, write clears
     - 0
     - sync error count, stops at 255
   * - 0x0071
     - FRAME_COUNT
     - RO
     - 0
     - frames started, modulo 256
   * - 0x0080, 0x0081, 0x0082
     - PALETTE_STAGE_Y, _CB, _CR
     - RW
     - 0
     - staged colour of the next palette entry write
   * - 0x1000 + 0x400 m + 4 i + c
     - PALETTE(m, i)
     - WO
     -
     - palette m (0 plane 0 left, 1 plane 0 right, 2 plane 1 left, 3
       plane 1 right), entry i; c = 0, 1, 2 write the staging registers
       above, c = 3 writes the alpha byte and the whole entry; reads
       return 0

DEPTH, PLACE, SYNC_ERRORS and FRAME_COUNT show the status word of a recent
frame boundary (see the specification's Status section). A write to
SYNC_ERRORS clears the counter at once in the pclk domain; the register
shows the cleared value from the next status word.

Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - palette read by the video path and a ring write to the same
       palette
     - the write holds the video input for one cycle and is applied in
       that cycle. Pixels whose pairs are accepted from 14 pclk cycles
       before the alpha byte reaches the node to 4 ring_clk cycles and 10
       pclk cycles after it may show either entry, all of them the old
       entry before one switch point and the new entry after it
   * - left eye, right eye and the DMA on one plane's buffers
     - the DMA writes only the back buffer and the reader only the front
       buffer, so they never meet; the reader serves both eyes from the
       front buffer in an internal order that changes no result
   * - a DMA beat for a plane whose back buffer is complete
     - dma_ready is low; the beat waits until the reader swaps that
       plane's buffers
   * - luma line writes, estimator reads and window loads on one line
       memory
     - internal order; every read of a word follows the write of that word
       in the same frame, and no result depends on the order
   * - ring read and write of one register
     - served in ring order; a read after a write returns the new value
   * - configuration write against a frame boundary
     - a write that reached the pclk side before the boundary is used by
       the next frame; a later one waits for the following boundary
   * - palette write or SYNC_ERRORS clear against a configuration write
     - one handshake carries them in ring order
   * - write-back stall against the input
     - the video path holds, the output skid buffers take up to two pixels
       per eye, and vin ready falls; no pixel is lost or repeated
   * - two eyes' inputs arriving in different cycles
     - each eye's transfer is kept in its own skid buffer; a pair forms
       when both are present
