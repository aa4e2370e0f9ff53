include = ["signoff/vrt.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
build = "build/vrt"
stage = "final"

[files]
synth = "$build/synth.v"
odb = "$build/$stage.odb"
gds = "$build/final.gds"

# static drop
# power is averaged between the rate figures of the workload run, because the
# whole run adds the reset, the first window fill and the idle tail. The feed
# points at the strap ends on the core edge come from flow/power_sources.tcl.
[power]
from_ns = "rate_start_ns"
to_ns = "rate_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request", "u_config.config_acknowledge", "u_config.status_request", "u_config.status_acknowledge"]
reason = "four-phase handshake signals of the configuration copy and the status snapshot, each through vrt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_background", "u_config.held_threshold", "u_config.held_width", "u_config.held_height"]
reason = "held set, frozen while the configuration acknowledge is high and captured in the core only while its synchronised copy is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_tiles", "u_config.snapshot_start_error"]
reason = "status snapshot, frozen while the status acknowledge is high and captured on hclk only while its synchronised copy is high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the two flops of vrt_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchroniser so that the tester drives the core reset directly"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by placement after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from hclk flops to clk flops"

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[32]", "desc_data[33]", "desc_data[34]", "desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]"]
reason = "descriptor bit 20 (frame start) is informative and bits 47 to 21 are reserved; no unit reads them"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave tells an address phase by htrans[1] alone, and no register field lies above bit 26"

# register bits that read 0 everywhere
[[allow]]
what = "constant_output"
names = ["hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register field lies above bit 26, and the ID value has 0 in bits 27, 29 and 31"

# power at the workload rate
[[goal]]
figure = "power_mw"
max = 85.5

[[goal]]
figure = "clock_power_mw"
max = 9.0
