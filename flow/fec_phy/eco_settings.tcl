# ECO SETTINGS
# Read by the ECO stage only. The partition keeps the incremental ECO and no fanout limit: it signed
# off with them (run R3).
