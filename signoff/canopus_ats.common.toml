# Canopus-ATS sign-off, common to the speed grades
design = "$design"

[files]
synth = "$synth"
def = "$layout/canopus_ats.def"
gds = "$layout/canopus_ats.gds"

[[mode]]
name = "func"
sdc = ["constraints/canopus_ats.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/canopus_ats.sdc"]
vars = { GRADE = "$grade" }

# scan ports take a fifth of their clock's period in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# shift mode keeps the functional budgets at the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# SRAM models with a plain write; the kit's OR each write into the stored word
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# floors of the speed grade that sign-off reports
[[goal]]
figure = "grade_period_ns"
value = "period_core_clk_ns - $period_ns"
min = -0.0005
max = 0.0005

[[goal]]
figure = "setup_over_floor_ns"
value = "setup_slack_func_SS_ns - $setup_floor_ns"
min = 0

[[goal]]
figure = "hold_over_floor_ns"
value = "hold_slack_ns - $hold_floor_ns"
min = 0

[[goal]]
figure = "clock_latency_under_plan_ns"
value = "$latency_plan_ns - clock_latency_ns"
min = 0

[[goal]]
figure = "clock_skew_under_plan_ns"
value = "$skew_plan_ns - clock_skew_ns"
min = 0

[[goal]]
figure = "port_skew_under_floor_ns"
value = "$port_skew_floor_ns - port_skew_ns"
min = 0

# aims of release 1.1, computed and recorded here and judged in the run record
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"

[[goal]]
figure = "cell_area_um2"

[power]
workload = "$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# reserved fields of the port formats
[[allow]]
what = "constant_output"
names = ["td_data[180]", "td_data[181]", "td_data[182]", "td_data[183]", "td_data[184]", "td_data[185]", "td_data[186]", "td_data[187]", "td_data[188]", "td_data[189]", "td_data[190]", "td_data[191]"]
reason = "tile descriptor bits 191 to 180 are reserved and driven 0"

[[allow]]
what = "unread_input"
names = ["wi_data[90]", "wi_data[91]", "wi_data[92]", "wi_data[93]", "wi_data[94]", "wi_data[95]", "wi_data[96]", "wi_data[97]", "wi_data[98]", "wi_data[99]", "wi_data[100]", "wi_data[101]", "wi_data[102]", "wi_data[103]", "wi_data[104]", "wi_data[105]", "wi_data[106]", "wi_data[107]", "wi_data[108]", "wi_data[109]", "wi_data[110]", "wi_data[111]", "wi_data[112]", "wi_data[113]", "wi_data[114]", "wi_data[115]", "wi_data[116]", "wi_data[117]", "wi_data[118]", "wi_data[119]", "wi_data[120]", "wi_data[121]", "wi_data[122]", "wi_data[123]", "wi_data[124]", "wi_data[125]", "wi_data[126]", "wi_data[127]"]
reason = "work item bits 127 to 90 are reserved and ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "the core reset pin is asserted asynchronously and released through its own synchronizer, whose third stage has no clear"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
reason = "the ring reset pin is asserted asynchronously and released through its own synchronizer, whose third stage has no clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_toggle", "u_ring.bist_toggle", "u_ring.status_taken", "u_ring_reset.third_stage"]
reason = "apply, BIST start and the answer to a status word cross from the ring as toggles held until the next one; the ring reset crosses as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_load"]
reason = "the core tells the ring to take its status word by a toggle, held until the ring has answered"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held"]
reason = "status and BIST fail bits are held in the core as one word, which the ring loads on the synchronized status toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_staged", "u_ring.reserved_slots_staged", "u_ring.long_share_staged", "u_ring.slot_credits_staged"]
reason = "staged configuration is held in the ring domain and loaded into the core by the synchronized apply toggle"
