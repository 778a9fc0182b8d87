Receive stream format
=====================

This page fixes the line format that `pcs_rx` receives, as the model, the RTL
and the testbench use it. It follows IEEE 802.3 Clause 119 (400GBASE-R PCS)
for each of the two 400 Gb/s flows of 800GBASE-R, with the exceptions listed
at the end. Bit order is as in doc/interface.rst: bit 0 first.

SerDes lanes and PCS lanes
--------------------------

Each SerDes lane carries four PCS lanes, bit-interleaved: PCS lane k of a
partition takes SerDes bits ``4j + k``, j = 0 to 39, as bits j of its 40-bit
word. The SerDes word boundary is arbitrary, so a PCS lane's 40-bit words
start at any of 40 bit offsets from its marker, and a slip of the SerDes
boundary by b bits moves each PCS lane to demultiplexer output
``(k + b) mod 4``. Which PCS lane number arrives on which physical lane is
unknown until the markers are read.

Marker period and codeword rows
-------------------------------

A PCS lane is a sequence of 40-bit words, four 10-bit FEC symbols each. A
marker period is ``17 x AM_ROWS`` words (``AM_ROWS`` = 4096 in service, so
69,632 words). Its first three words carry the lane's 120-bit alignment
marker.

Within a flow (PCS lanes ``16f`` to ``16f + 15``), word w of every lane forms
row w, 640 bits or 64 symbols. Seventeen rows hold one codeword pair (A and
B) of RS(544,514), 1,088 symbols. Row r of a pair holds pair symbols
``n = 64r + 16s + l`` at symbol s of lane l, and pair symbol n belongs to
codeword A when n is even and to codeword B when n is odd, at codeword
position ``n / 2`` (rounded down). Codeword pair 0 of a period starts at word 0.

Codewords and 257-bit blocks
----------------------------

Codeword symbols 0 to 513 are the message and 514 to 543 the parity. The
message is twenty 257-bit blocks: block b occupies message bits
``[257b+256:257b]``, and symbol m is message bits ``[10m+9:10m]``. Codeword A
of a pair carries blocks ``40p + 0, 2, 4, ..., 38`` of the flow's block sequence
in period p's pair order, and codeword B the odd ones.

Alignment markers
-----------------

The marker of PCS lane n is 15 bytes:
``CM0 CM1 CM2 UP0 CM3 CM4 CM5 UP1 UM0 UM1 UM2 UP2 UM3 UM4 UM5``.
The common bytes are CM0 to CM5 = 0x9A, 0x4A, 0x26, 0x65, 0xB5, 0xD9
(Clause 119, Table 119-2). The search compares those 48 bits at their places
in the first 56 bits of the marker, with UP0 between them masked.

The unique bytes carry lane code n: UM0 = n, UM1 = 0x5A, UM2 = 0xC3, and UM3 to
UM5 are the complement of UM0 to UM2. UP0, UP1 and UP2 are free (the testbench
randomises them). These lane codes are the project's own. They stand in for
the standard's table of unique bytes, which this design has not been checked
against yet.

Marker blocks
~~~~~~~~~~~~~

In codeword pair 0 of each period, pair symbols 0 to 191 are the 32 markers'
symbols of the flow's 16 lanes: symbol s of word w (w = 0 to 2) of lane l is
pair symbol ``64w + 16s + l``. They fill codeword positions 0 to 95 of A (even
lanes) and of B (odd lanes), which is message bits 0 to 959. Bits 960 to 1027
are zero. So blocks 0 to 3 of each codeword of pair 0, eight blocks a flow,
are marker blocks, and the decoder flags them with ``fec_am``.

Data blocks
-----------

The MAC stream is 66-bit blocks (bits 1:0 the sync header, ``2'b10`` read as
bit 0 = 0 and bit 1 = 1 for data, ``2'b01`` for control, and bits 9:2 the
block type of a control block). Stream block ``2k`` goes to flow 0 and
``2k + 1`` to flow 1. Each flow then

1. transcodes four consecutive 66-bit blocks of its own into one 257-bit
   block (256b/257b, Clause 91.5.2.5),
2. scrambles the 257-bit blocks with the self-synchronising scrambler
   1 + x^39 + x^58 (Clause 49.2.6) over their bits in order, marker blocks
   left out of both the data and the scrambler's state,
3. places them in the codewords as above, with the marker blocks first in
   each period.

The receiver runs the steps backwards: it drops the marker blocks,
descrambles (``out[i] = in[i] ^ in[i-39] ^ in[i-58]`` over the flow's data-block
bits in order), reverses the transcoding (Clause 91.5.3.5), and merges the
flows block by block.

256b/257b transcoding
~~~~~~~~~~~~~~~~~~~~~

Four 66-bit blocks ``c0`` (first) to ``c3`` make one 257-bit block ``x``.

- All four are data blocks: ``x[0] = 1`` and ``x[64j+64:64j+1] = cj[65:2]``.
- Otherwise ``x[0] = 0``, ``x[j+1] = cj[1]`` for j = 0 to 3 (1 for a data block),
  and the 252 bits after them hold the four payloads in order, with the
  first control block's payload shortened by the low nibble of its block
  type: its bits ``[5:2]`` are dropped. Receive restores them from the
  upper nibble, which is unique among the valid block types (0x1E, 0x2D,
  0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1,
  0xFF).

A 257-bit block that can't be decoded (``x[0] = 0`` with ``x[4:1]`` all 1, or
an upper nibble of 0, which is no valid type) gives four error control
blocks (block type 0x1E with eight /E/ codes, 0x1E in each 7-bit field) in its
place.

Differences from the standard
-----------------------------

- Lane codes, as above.
- No error marking: the decoder's uncorrectable flags are not part of this
  interface.
- The bench's decoder returns the message unchanged, with no FEC; parity
  symbols are filled with a pattern and dropped.
