run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,04a701b,placement,69.8,0.0,19.1,0.099,,7814
route-01,974ea58,detailed route,27.3,0.0,14.8,20,0,7924
route-02,e964a6d,GDS,43.3,0.0,14.4,28,0,8109
signoff-01,63a8128,sign-off (whole),43.3,0.0,14.4,28,0,8109
signoff-02,55f0deb,sign-off (whole),43.3,0.0,14.4,28,0,8109
signoff-03,6bbc18a,make signoff (clean checkout),43.3,0.0,14.4,28,0,8109
signoff-04,a383a23,make signoff (clean checkout),43.3,0.0,14.4,28,0,8109
record-598f3d1,598f3d1,sign-off (whole with --record),62.9,0.0,9.4,0,0,8103
route-03,6993671,GDS,55.8,0.0,9.9,0,0,8031
signoff-05,6993671,make signoff (clean checkout),55.8,0.0,9.9,0,0,8031
release-1.0,3d56aa1,make signoff and signoff --release (clean checkout),55.8,0.0,9.9,0,0,8031
route-04,fa1d02a,GDS (kept of five clock layouts; trials in the record),38.7,0.0,9.2,0,0,7376
signoff-06,fa1d02a,make signoff (working build; compare-liberty and record fail),38.7,0.0,9.2,0,0,7376
record-fa1d02a,fa1d02a,sign-off (whole with --record),38.7,0.0,9.2,0,0,7376
release-1.1,3d8fc79,make signoff and signoff --release (clean checkout; compare-liberty fails),38.7,0.0,9.2,0,0,7376
record-mask-cost,d40df0e,sign-off of the ECO's configuration (whole with --record; the run before had no record row),36.5,0.0,7.1,0,0,7537
release-1.2,1c2c8d6,make signoff + make mask-cost-signoff + signoff --release on both (clean checkout; compare-liberty and mask-cost-compare fail),36.5,0.0,7.1,0,0,7537
eco-equiv,28d8cb6,ECO to GDS and sign-off (equiv failed on the 80 changed registers: the cones reused synthesis-netlist gates that repair had rebuilt),,,,0,0,
iw-route,75caf20,metal-only ECO on release 1.2's filled DEF (rewire 17 spares, prune, route on M1 to M3 in three rounds; flow timer),22.6,0.0,7.3,0,0,7537
record-ignored-write,1fa7ace,sign-off of release 1.3's configuration (whole with --record; gatesim lost two runs to a rebuild of the patched copy and passed apart),36.5,0.0,7.1,0,0,7537
release-1.3,cc63c32,make signoff + make mask-cost-signoff + make ignored-write-signoff + signoff --release on all three (clean checkout; compare-liberty and mask-cost-compare fail on the earlier releases' misses),36.5,0.0,7.1,0,0,7537
place-900-p0,76e4070,placement at 1.111 ns of release 1.3's RTL synthesized at 1.25 ns (trial),-24.5,-671.9,0.3,,,
place-900-p2,76e4070,placement at 1.111 ns with the planned clock leads,54.5,0.0,11.5,,,
place-900-p3,8a83bf4,placement with the parallel-prefix adder,88.3,0.0,7.1,,,
t900a,76e4070,signoff --only timing on R1 (first routed layout at 1.111 ns),30.1,0.0,9.3,0,,
record-900-r1,76e4070,sign-off of R1 (whole with --record; superseded),30.1,0.0,9.3,0,0,7539
record-900-r2,8a83bf4,sign-off of R2 (whole with --record; compare-abstract and compare-liberty failed on it),52.6,0.0,9.1,0,0,7668
p5,22d18fd,signoff --only timing on R3,54.1,0.0,9.2,0,,
record-900,22d18fd,sign-off of R3 on the grade's configuration (whole with --record),54.1,0.0,9.2,0,0,7650
record-800,22d18fd,sign-off of R3 on the 800 MHz configuration (whole with --record),193.1,0.0,9.2,0,0,7650
release-2.0,d094a92,make signoff with --release on both configurations + make release-rebuild RELEASE=1.3 (clean checkout),54.1,0.0,9.2,0,0,7650
place-900-p1,76e4070,placement at 1.111 ns with the leads set before the scan swap (flow bug found by the path report),36.8,0.0,-122.9,,,
place-900-p4,8a83bf4,placement with tree comparators as well (trial; not kept),53.2,0.0,3.0,,,
place-rect-a,caaf500,placement of the rectangular derivative candidate A (planned floorplan),49.0,0.0,6.3,,,
place-rect-b,caaf500,placement of candidate B (line-buffer gap 10.8 um; global route left 3 edges overflowed),47.1,0.0,5.7,3,,
route-rect-b,caaf500,candidate B routed (flow's timer; not carried on),32.9,0.0,9.1,3,0,
route-rect-a,caaf500,candidate A routed (flow's timer; layout R1),33.3,0.0,9.0,0,0,
rect-timing,071e2f0,signoff --only timing on R1 of the derivative,47.4,0.0,8.4,0,,
record-rect,071e2f0,sign-off of R1 on the derivative's configuration (whole with --record),47.4,0.0,8.4,0,0,7731
release-3.0,965e6ca,make l-digest + make rect-signoff with --release on the derivative (clean checkout),47.4,0.0,8.4,0,0,7731
place-ram64-a,77a5986,placement of the memory derivative candidate A (halves stacked; not carried on),61.7,0.0,2.9,0,,
place-ram64-b,77a5986,placement of candidate B (rows of halves north and south),45.6,0.0,0.2,0,,
route-ram64-a,77a5986,candidate A routed (flow's timer),27.4,0.0,8.9,0,0,
route-ram64-b,77a5986,candidate B routed (flow's timer; the derivative's layout),30.5,0.0,8.9,0,0,
ram64-timing-a,77a5986,signoff --only timing and layout on A,45.3,0.0,8.7,0,,
ram64-timing-b,77a5986,signoff --only timing and layout on B,44.5,0.0,8.2,0,,
record-ram64-a,7dba235,sign-off of A on the derivative's configuration (whole with --record; figures not kept),45.3,0.0,8.7,0,0,7686
record-ram64,af50233,sign-off of B on the derivative's configuration (whole with --record),44.5,0.0,8.2,0,0,7878
release-4.0,d2bce8b,make l-digest + rect-digest + ram64-signoff with --release on the memory derivative (clean checkout),44.5,0.0,8.2,0,0,7878
retime-1000,1d54cd6,signoff --only timing on release 2.0's layout at 1.000 ns (the 1 GHz grade's limits),-56.9,-15644.5,9.2,,,
place-1000,1d54cd6,placement of P0 on the 1 GHz grade (synthesized at 1.000 ns),45.5,0.0,9.2,0,,
route-1000,1d54cd6,flow route and ECO of P0 (the flow's timer),28.2,0.0,9.6,0,0,
record-1000,49e4bee,sign-off of P0 on the grade's configuration (whole with --record),42.6,0.0,9.4,0,0,7830
release-5.0,8fbbe97,make l-digest + rect-digest + ram64-digest + g1000-signoff with --release on the 1 GHz grade (clean checkout),42.6,0.0,9.4,0,0,7830
place-3.1-first,afad499,placement of the rectangle from the mended sources (stopped: a rebuilt boundary gate took one signal twice),,,,,,
record-2.1-first,afad499,sign-off of the L's first new layout (--only with --record; set aside after the boundary-gate mend),38.3,0.0,12.3,0,0,7706
route-2.1,a116f6d,flow route and ECO of the L from the mended sources (the flow's timer),31.9,0.0,12.4,0,0,
route-3.1,a116f6d,flow route and ECO of the rectangle from the mended sources (the flow's timer),17.8,0.0,12.9,0,0,
route-4.1,a116f6d,flow route and ECO of the memory derivative from the mended sources (the flow's timer),50.9,0.0,12.5,0,0,
route-5.1,a116f6d,flow route and ECO of the 1 GHz grade from the mended sources (the flow's timer),25.5,0.0,12.5,0,0,
record-2.1,a116f6d,sign-off of the L on the grade's configuration (--only with --record),43.1,0.0,12.2,0,0,7693
record-2.1-800,a116f6d,sign-off of the L on the 800 MHz configuration (--only with --record),182.1,0.0,12.2,0,0,7693
record-3.1,a116f6d,sign-off of the rectangle (--only with --record),28.5,0.0,12.6,0,0,7742
record-4.1,a116f6d,sign-off of the memory derivative (--only with --record),63.5,0.0,12.2,0,0,7843
record-5.1,a116f6d,sign-off of the 1 GHz grade (--only with --record),34.5,0.0,12.0,0,0,7916
release-2.1,bc276c4,make signoff with --release on both configurations (clean checkout),43.1,0.0,12.2,0,0,7693
release-3.1,bc276c4,make rect-signoff with --release (clean checkout),28.5,0.0,12.6,0,0,7742
release-4.1,bc276c4,make ram64-signoff with --release (clean checkout; ram64-views failed: the SS view misses 5 ps on pix_tvalid),63.5,0.0,12.2,0,0,7843
release-5.1,bc276c4,make g1000-signoff with --release (clean checkout),34.5,0.0,12.0,0,0,7916
record-4.2,fcb090e,sign-off of the memory derivative (--only with --record),35.2,0.0,12.4,0,0,7796
record-5.2,fcb090e,sign-off of the 1 GHz grade (--only with --record),32.4,0.0,11.9,0,0,7913
release-4.2,357ef61,make ram64-signoff with --release (clean checkout),35.2,0.0,12.4,0,0,7796
release-5.2,357ef61,make g1000-signoff with --release (clean checkout),32.4,0.0,11.9,0,0,7913
