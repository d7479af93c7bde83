include = "signoff/pwfr_fast.limits.toml"
design = "grade/fast_design.json"         # the copy that make grade-sources GRADE=fast patches
patience = 4                   # a flat block of about 108,000 cells: every tool time-out four times the default

[vars]
build = "build"                # another build folder: -D build=build/NAME

[files]                        # the grade's own implementation from synthesis
synth = "$build/fast/synth/pwfr.v"
def = "$build/fast/route/pwfr.def"
gds = "$build/fast/route/pwfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/pwfr_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pwfr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/fast/src/tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/fast/src/tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/fast/src/tb/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/fast/src/tb/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/fast/src/tb/sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

[[extra_bench]]                # the idle gates, seen at the ports
top = "idle_gates_tb"
files = ["build/fast/src/tb/unit/idle_gates_tb.sv"]
plusargs = [""]

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every access OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "registers are 32-bit words taken one transfer at a time; byte address, size, burst and protection carry nothing the slave uses"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]"]
reason = "bits 30 to 28 are reserved in every writable register and table entry and are ignored on write (interface specification, Table entries)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q", "u_registers.ack_q", "u_registers.busy_q"]
reason = "AHB request, acknowledge and busy handshake between hclk and clk_core, two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.write_q", "u_ahb_slave.addr_q", "u_ahb_slave.wdata_q"]
to = ["u_registers.write_q", "u_registers.addr_q", "u_registers.wdata_q"]
reason = "held by the AHB slave from the request until the acknowledge returns, and taken on clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata_q"]
to = ["u_ahb_slave.rdata_q"]
reason = "held on clk_core from the acknowledge until the next request, and taken on hclk only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_ahb_slave.*"]
to = ["scan_out"]
reason = "a chain that ends in the AHB slave drives its scan output from an hclk register; the scan outputs carry data only in mode shift, and in mode func the path is bounded by the hclk to clk_core maximum delay"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_psn_n", "rst_ac_n", "hresetn"]
reason = "asynchronous reset inputs, each into the first stage of its reset synchronizers"

[[timing.port]]                # the neighbours' port buffer and about 20 um of wire
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]                # scan ports in functional mode, 30% of the clk_core period
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

# the grade's own goals, from the specification's section on the grade
[[goal]]                       # PSN beats refused across the phase moves of the workload, as release 1.1
figure = "bench_psn_rx_refused_across_moves"
max = 0

[[goal]]                       # PSN beats refused after the workload's gap cases (release 1.3, ECO 2)
figure = "bench_psn_rx_refused_after_gaps"
max = 0
