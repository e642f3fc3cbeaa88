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
