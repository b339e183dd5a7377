Integration notes
=================

``dfe`` is delivered as a hard block with its GDS, abstract LEF, netlist,
constraints and the grade script. These notes say what the chip must
provide around it. The block is not yet routed, so the views and the
figures below that depend on layout are still to come.

Clocks
------

``clk`` (125 MHz) and ``aclk`` (62.5 MHz) must come from one source, with
``aclk`` divided by two and rising with every other rising edge of
``clk``. Paths between the two are timed as synchronous inside the block,
and the two trees in the block are balanced to each other, so the chip must
deliver both edges to the block's pins with the same insertion delay. In
scan shift both pins take the 25 MHz shift clock.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and each must stay
low for at least 64 ns (four ``aclk`` periods). Either may be pulsed alone.
``aresetn`` alone resets only the AXI4-Lite channel logic and leaves the
symbol stream and the settings untouched, so the chip may reset its
interconnect without disturbing the equalizer.

Streams
-------

Neither stream has back-pressure. Timing recovery must not offer samples
closer than 11 ``clk`` cycles; such samples are dropped and counted. The
trellis decoder must take a symbol in every cycle in which
``m_axis_tvalid`` is high, 22 cycles after the sample that completed it,
and it can align to the sync flags on ``m_axis_tuser``, which mark the
symbol that they came in with.

Pins and power
--------------

Samples and ``scan_in`` enter on the west edge, symbols and ``scan_out``
leave on the east edge, AXI4-Lite, the clocks and the resets sit on the
north edge, and ``scan_en`` and ``scan_mode`` on the south edge. Signals
use Metal1 to Metal5. The block's supply pins are TopMetal1 straps; the
chip's TopMetal2 straps cross them and feed the block there. TopMetal2
over the block belongs to the chip. The static IR drop of 2% per rail is
shared between the block and the chip's grid above it.

Test
----

``scan_mode`` high holds the block's synchronized resets released and
``scan_en`` high shifts the ten chains. Both must be low in functional
mode, and the SRAMs' BIST ports are tied off inside the block.
