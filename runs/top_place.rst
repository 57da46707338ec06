Top placement on the routed tile's views
========================================

The top was taken from synthesis to placement by ``make top-place`` on a clean clone of commit
ea6b26b, with the abstract and the slow and fast Liberty views of the routed tile (tile-signoff-1).
Synthesis gave 22,127 cells and 3,879 flops beside the 16 tiles and 16 banks, so
six scan chains of 700 can hold the top's flops. Stage times were 47 s for synthesis, 15 s for the
floorplan, pins and grid, and 352 s for placement on four threads (3.5 GB).

The placed top misses setup at the slow corner by 378.9 ps (TNS -29.3 ns). Every one of the 50 worst
endpoints is a scan data path in the functional mode::

    g_tile[8].u_tile/scan_in[2] (qra_tile)  780.67 1159.52 -378.85 (VIOLATED)
    scan_tile_out[66] (output)            440.75  814.69 -373.94 (VIOLATED)

The scan ports sit on the west edge, as the floorplan requires, and tile 8 is at the far end of the north
row, about 750 um away. In the functional mode these ports keep a budget of half a core period, and the
tile's timing view carries its scan_in setup and scan_out clock-to-output arcs whatever scan_en does, so the
wire across the array does not fit. A scratch timing session that cut only the scan data ports read the
functional paths at -46.1 ps (TNS -180.2 ps), the worst being the 32-bit BLOCKS_OUT counter::

    u_host.u_core.blocks_out_q[31]$_SDFFE_PN0P_/D  893.22  939.27  -46.05 (VIOLATED)

That is inside the 47 ps (5% of the period) allowed at placement, but the flow's own figure is the one
above, and the scan data ports need a fix before the top can close: a retiming register on each tile's
scan input and output in the top, or functional-mode budgets that follow from where the test controller
sits. Neither is done.

====================================  ==================
Figure (flow, placement, slow)        top-place-1
====================================  ==================
Setup WNS, all endpoints              -378.9 ps
Setup TNS                             -29,335 ps
Setup WNS without scan data ports     -46.1 ps (scratch)
Cells (synthesis, without tiles)      22,127
Flops                                 3,879
Design area, utilisation              129,750 um2, 63%
West / south strip use                5.1% / 6.3%
====================================  ==================

Not run here: clock trees, routing and every sign-off check of the top beyond the early run.

Second placement: scan ports and the BLOCKS_OUT counter
-------------------------------------------------------

Two changes followed. The scan data ports now get two core periods in the functional mode, where scan_en is
held low. The exception rests on a structural proof (``tools/scan_paths.py``): on the routed netlists every
scan input reaches only SI pins, through buffers and inverters, and every SE pin follows ``scan_en``. The
BLOCKS_OUT counter now counts a registered copy of the egress's block-sent pulse, so the wire from the far
end of the south strip no longer shares a cycle with the 32-bit carry chain.

``make top-place`` at commit bc0cd3c, on the same tile views, gave 22,480 cells and 3,880 flops at
synthesis, and placement took 391 s on eight threads. The worst endpoints are now the egress output
registers, whose load enable depends on ``m_axis_r_tready`` after its 375 ps input budget::

    m_axis_r_tready (input)  m_axis_r_tdata[97]$_DFFE_PP_/D  -44.97

The enable fans out to all 256 data registers, and this placement ran with ideal clocks. The path closes
after the clock tree (next record), where the flow buffers that fan-out with the real latencies in place.

====================================  ==================  ==================
Figure (flow, placement, slow)        top-place-1         top-place-2
====================================  ==================  ==================
Commit                                ea6b26b             bc0cd3c
Setup WNS                             -378.9 ps           -45.0 ps
Setup TNS                             -29,335 ps          -6,177 ps
Worst endpoint                        tile 8 scan_in      m_axis_r_tdata
Cells at synthesis, flops             22,127, 3,879       22,480, 3,880
Design area, utilisation              129,750 um2, 63%    129,740 um2, 63%
====================================  ==================  ==================

The placed top is within the 47 ps (5% of the period) allowed at placement.

