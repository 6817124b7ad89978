# Floorplan check case with wrong settings
set die_width 229.824
set die_height 154.440
set core_utilization 0.52
set core_aspect 1.5
set core_margin_x 1.728
set core_margin_y 1.62
set utilization_tolerance 0.005
set aspect_tolerance 0.01
set macro_spacing 2.0
set macro_edge_margin 2.0
set west_column {u_tri_bank0 u_tri_bank1 u_ray_bank0}
set east_column {u_ray_bank3 u_ray_bank2 u_ray_bank1}
set hit_banks {u_hit_bank0 u_hit_bank1}
set stream_layer M6
set stream_track_step 2
set reserved_layer M7
set reserved_period 3
set reserved_phase 0
set min_routing_layer M2
set max_routing_layer M8
