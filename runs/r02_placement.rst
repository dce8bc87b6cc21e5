.. ============================================================================
.. r02_placement.rst            Floorplan and global placement at full size
.. ============================================================================

########################################
R2 and R3: Floorplan and placement
########################################

Both runs took the synthesized design through the project's floorplan
(an L-shaped polygon die sized at 50% utilization from the synthesized
area, pins and macros placed by script, the power grid kept out of the notch),
the SDFH swap, global placement with timing and routability driven, the
stitching of 16 scan chains, and detailed placement. The clock is ideal.

R2 faced the two columns of cost macros west and east. Placed WNS was
+18.3 ps. R3 faced both columns east (MY), toward the selection unit, which
reads the 192-bit cost row and is the wider side. WNS became +2.1 ps with a
different worst path, which is within placement noise, so the orientation was
kept for its shorter row wires. The figures of R3 are from
``3_prc_place.rpt`` and ``3_prc_setup_paths.rpt``::

    worst slack max 2.1
    tns max 0.0
    Standard cells: 66148
    flavour SL       14344   21.7%
    Scan flops: 11032, other flops: 0
    Scan chains: 16, lengths 689 690

The outline is 172.8 um square with the notch at (103.68, 95.04), an L-shaped
core of 23,743 um2 and 54.1% utilization after placement. The SLVT share is
21.7% against the limit of 35%.

The worst path runs from the ingress fill counter (``u_ingress/written``)
through the early-write table's line compare in ``u_host_write`` to the write
mask of page macro 4, 817.6 ps against 819.6 ps required. The mask is looked
up in the same cycle as the macro write. Because the ingress knows the next
line a beat ahead, the lookup can be registered one cycle earlier, which is
the planned fix if the path falls short after the clock tree. The next paths
are the host-write byte enables to ``scan_out[15]`` (+14.9 ps) and to page
macro 7 (+18.5 ps), then the selection unit's ``eligible`` update (+31 ps).

Fifteen pins exceed the 90 ps slew limit before repair, the worst at 134 ps
on the host-write commit fan-out. Global placement estimated 19% of its tiles
as congested, so global routing must be judged before detailed routing.

The floorplan check (``make check-floorplan``) passed on the R3 database, and
``signoff run --early`` passed lock, placement taps, sdc, constrained and
exceptions. Not run here: the clock tree, hold repair, routing and IR drop.
The selection unit is placed in two clusters, one in the body and one in the
east leg, so a region for it is the next floorplan change to judge.
