include = ["signoff/foe_part.limits.toml", "signoff/foe_part.$variant.toml"]
name = "foe_part-$variant"
design = "designs/foe_part_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/foe_part/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/foe_part/$variant/6_final.odb"
gds = "build/flow/results/asap7/foe_part/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foe_part_shift.sdc"]

# Averaging banks
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Weight table, simulated in the top's testbench around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after floorplan and stitches the chains after global placement, so the synthesised netlist has neither"

# Power on the top's workload, fed at the partition's M6 supply pins as a hardened block
[power]
workload = "test=workload"

# Registered pins: the top drives and captures them from its own registers, so it gets 60% of the period
[[timing.port]]
name = ["rst_n", "tap_*", "pass_*", "cfg_*", "acc_*", "psum_*", "scan_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

# Sample bus: the top's 445 ps in and 355 ps out, plus 55 ps for its port buffer and 115 ps across the strip
[[timing.port]]
name = ["smp_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["smp_out*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# Every pin in scan shift, 60% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

# A top buffer drives each pin, and the wire to the top's capturing register loads it
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
