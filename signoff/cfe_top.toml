# cfe_top sign-off configuration

include = "signoff/cfe_top.limits.toml"
design = "designs/cfe_top.json"

[files]
synth = "build/cfe_top/results/1_2_yosys.v"
odb = "build/cfe_top/results/6_final.odb"
gds = "build/cfe_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cfe_partition"
lef = "build/cfe_partition/results/cfe_partition.lef"
gds = "build/cfe_partition/results/6_final.gds"
lib = { slow = "build/cfe_partition/results/cfe_partition_slow.lib", fast = "build/cfe_partition/results/cfe_partition_fast.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[power]
workload = "test=workload"
# the window in which the drain is busy every cycle
from_ns = "drain_busy_start_ns"
to_ns = "drain_busy_end_ns"
