include = ["signoff/fec_tile.limits.toml", "signoff/fec_tile.common.toml"]
design = "designs/fec_tile.json"
# The top holds about 53,000 cells and its GDS the eight partitions' layouts, so every tool gets
# three times its usual time.
patience = 3

[files]
synth = "build/fec_tile/1_synth.v"
odb = "build/fec_tile/12_route_check.odb"
gds = "build/fec_tile/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register, ENABLE, has 16 bits, and its bits 31 to 16 read 0 (interface specification, register map)"
