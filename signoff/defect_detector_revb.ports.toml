# ------------------------------------------------------------
# defect_detector_revb.ports.toml : revision B's port budgets
# ------------------------------------------------------------

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name      = ["evt_*"]
modes     = ["func"]
input_ns  = [0.0, 6.1]
output_ns = [0.0, 6.1]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
