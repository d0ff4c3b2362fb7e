# laypnr weighs area against slack in repair_timing, and at its default ratio
# it refused every move on route-09's last misses under the ECO's margin
set_opt_config -area_per_period 20
