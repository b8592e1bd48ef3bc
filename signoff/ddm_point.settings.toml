# port budgets, 3.5 ns outside the partition as its constraints derive
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 55

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/ddm_point_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ddm_point_shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized, so it has no bypass to drive; the pin keeps the scan interface alike at both levels"

[[allow]]
what = "unread_input"
names = ["str_word[6]", "str_word[7]"]
reason = "bits 7:6 of the residual lag in the steering word are ignored"

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's memories, which its bench holds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# registers that the comparison with the RTL can't pair
[[retimed]]
registers = ["u_correlator.*"]
reason = "synthesis restructures the correlator's split accumulators and dump sums, whose next states the register-by-register comparison reads as different; the equivalence check (make equiv-point) proves the netlist equal to the RTL with registers free, and the gate-level runs compare every map"
