# the layout tool's own repair on extracted parasitics: it repairs limits, setup and hold, routes the
# changed nets again in place, extracts and undoes a round that made things worse; it rebuilds no
# logic, because a rebuilt gate on a port's path could take one signal twice, and nothing after
# routing rebuilds such gates
repair_routed_timing -extract_args "-ext_model_file $rules" -hold_margin $hold_margin -route_args $route_args \
    -repair_args -skip_remap
