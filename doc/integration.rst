.. ==========================================================================
.. integration.rst : notes for the chip integration team
.. ==========================================================================

================================
Eskilstuna-DRP integration notes
================================

1 Block
=======

``drp_cluster`` is a hard block of 481.248 x 237.600 um with eight
instances of the hardened ``drp_tile`` inside, each an L of 111.78 um. It
has no macros other than its tiles. The chip carries eight clusters.

2 Clocks and resets
===================

The integrator supplies the clocks and resets below.

=============  =========  ===================================================
Pin            Frequency  Notes
=============  =========  ===================================================
``clk``        850 MHz    core clock, balanced inside the block
``fab_clk``    500 MHz    fabric clock, asynchronous to ``clk``
``rst_n``      none       asynchronous assertion, any pulse width of one
                          cycle or more resets both domains' FIFO sides
``fab_rst_n``  none       assert only with the fabric's own reset of both
                          ends of the link, and send nothing on ``rx`` and
                          take nothing from ``tx`` until ``rx_ready`` falls
                          (at most three ``fab_clk`` cycles)
=============  =========  ===================================================

After either reset every tile is halted and keeps its configuration. A start
command for each tile resumes the programs.

3 Fabric interface
==================

``rx`` and ``tx`` are valid/ready streams on ``fab_clk`` with 0.9 ns of
outside delay in each direction. Both are registered next to their pins.
The ``rx`` pins lie on the bottom edge and the ``tx`` pins on the top edge,
at the centre of the block. Packet and result formats are given in the
interface specification, section 2.

A second ``rst_n`` pulse that lands as the reset sequence of the first one
closes can let ``rx_ready`` rise for 1 to 4 ``fab_clk`` cycles before the
second sequence lowers it again, and a beat taken in that window is
dropped. Until the RTL is changed, assert ``rst_n`` again only after
``rx_ready`` has risen after the previous pulse.

4 Power
=======

The block is fed from VDD and VSS bumps on a 50 um grid through its M8 and M9
straps. M8 and M9 carry power only. The block routes signals on M1 to M7.

5 Test
======

``scan_en`` selects shift mode, in which both clocks run at 10 MHz. The block
has twelve scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``. Chain
``k`` below 8 runs through two chains of tile ``k/2`` and two of tile
``k/2+4``, joined through lockup latches; chains 8 to 10 hold the top's
``clk`` flops and chain 11 its ``fab_clk`` flops. Every chain inverts at
each flop. The scan ports of chains 0 to 7 lie above and below the pocket
of their tiles' dispatch nodes. The ``cfg_error`` bits leave on the top edge
above the centre pocket, where their registers are placed.

6 Hand-off views
================

``make handoff`` writes the GDS, LEF, Liberty (SS, TT and FF), the netlist,
SPEF and SDC of both levels into ``build/handoff``.
