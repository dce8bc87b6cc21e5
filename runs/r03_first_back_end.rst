.. ============================================================================
.. r03_first_back_end.rst       First pass through clock tree and routing
.. ============================================================================

###########################################
R4 to R6: First pass of the back end
###########################################

The RTL of commit 513d8e8 (with the reset added to the control counters) was
placed again and taken through the clock tree and global route with the
settings in ``flow/backend.mk``. Detailed routing was started and had not
finished its first iteration after 40 minutes at 8 threads, so this record
stops at global route. No GDS and no whole sign-off run exist from this pass.

Placement (R4) gave +6.5 ps at SS with ideal clocks and 65,829 cells, so the
two placements differ by noise only.

The tree (R5) is the flow's own builder with BUFx12 buffers. The macros' 27
clock pins were taken off before it and hung on the register tree afterwards,
each behind its own BUFx12 at leaf depth, because hanging a macro straight on
a leaf net gave 180 ps of slew. The tree has 1,358 buffers and a register
tree of 3,258 sinks, 5 to 6 levels deep. The builder balanced the gated
branches poorly::

     424.59 source latency u_host_write/entry_line[1][4]$_DFFE_PP_/CLK ^
    -164.28 target latency u_host_write/u_check_gate/u_cell/CLK ^
     287.32 setup skew
    [INFO RSZ-0046] Found 11049 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4084 hold buffers.

Before repair, setup was -59 ps on 97 endpoints and hold -121 ps with a TNS
of -155 ns on 11,049 endpoints. Repair at the tree stage took 19 minutes and
left setup at -48 ps (TNS -611 ps) and hold at -70 ps (TNS -40.7 ns) after
4,084 hold buffers, 7.9% of the area. The worst hold endpoints are the page
macros' ``wdata_in`` pins. About 4,300 of the violators are scan inputs,
because chains stitched by location cross branches of the tree.

Global route (R6) ended with no overflow after three extra iterations, once
the layer reduction was lowered from the stock 0.25 to 0.15 (with 0.25 the
first attempt overflowed and each iteration took a minute). The route has
688,557 um of wire and 686,703 vias. Setup at global route read -118 ps.
From the route guides, the 270 clock nets above the leaf buffers lie 53.0% on
M6, 46.6% on M7 and 0.5% on M5, so the trunk-layer target is not met yet and
is judged again on routed wires by ``make clock-trunk-report``.

The causes and the next changes are as follows.

==========================================  ==================================================
Cause                                       Next change
==========================================  ==================================================
clock gates 286 ps ahead of their           build the designed trunk to tap buffers and balance
registers                                   the gated branches, or move the gates onto the leaf
                                            level
hold on the page macros' write inputs       a short delay stage on the W register outputs,
                                            sized from the FF hold report
scan inputs crossing tree branches          stitch each chain within one tap region
clock port slew 84 to 87 ps at SS           a root buffer at the clock pin
early-write mask lookup (setup, R3)         register the lookup a cycle ahead in the RTL
==========================================  ==================================================

Not run in this pass: detailed routing to completion, fill, GDS, IR drop,
the routed clock-trunk report and the whole sign-off run.
