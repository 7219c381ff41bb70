# OWN SIGN-OFF CHECKS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
own_makefile := $(firstword $(MAKEFILE_LIST))
own_comma := ,
own_space := $(subst ,, )
own_python := PYTHONDONTWRITEBYTECODE=1 python3
own_openroad := timeout 1800 openroad -threads 4 -no_init -exit

# LIMITS
# Insertion and skew in ps for each clock. The partition's core_clk has the plan's budget from its
# pin to its flops, and the tile's counts from the tile's port.
own_clocks_fec_phy := core_clk=220/100 rx_clk=350/80 tx_clk=350/80
own_clocks_fec_tile := core_clk=595/100 rx_clk*=350/80 tx_clk*=350/80
own_clocks_fec_tile_eco1 := $(own_clocks_fec_tile)
own_offset_ps := 120
own_hold_pct_fec_phy := 8
own_hold_pct_fec_tile := 10
own_hold_pct_fec_tile_eco1 := $(own_hold_pct_fec_tile)
own_slvt_pct := 32
own_utilization_fec_phy := 58
own_utilization_fec_tile := 52
own_utilization_band := 2
own_channel_um := 12

# INPUTS
# The ECO'd tile (fec_tile_eco1) keeps the tile's floorplan and placement, so its floor metrics are
# the tile's.
own_levels := fec_phy fec_tile fec_tile_eco1
own_tiles := fec_tile fec_tile_eco1
own_checks_fec_phy := clock_insertion hold_buffers vt_share floor_metrics scan_shift
own_checks_fec_tile := flat_timing clock_insertion offsets hold_buffers vt_share floor_metrics scan_shift bursts
own_checks_fec_tile_eco1 := flat_timing clock_insertion offsets hold_buffers vt_share scan_shift bursts
own_design_fec_tile := designs/fec_tile.json
own_design_fec_tile_eco1 := designs/fec_tile_eco1.json
# A level is checked once its routed database exists. Sign-off's own netlist and parasitics are
# read where its run is newer than that database, and the flow's otherwise.
own_routed = $(foreach level,$(own_levels),$(if $(wildcard build/$(level)/12_route_check.odb),$(level)))
own_signoff = $(shell test build/signoff/$(1)/layout/final.v -nt build/$(1)/12_route_check.odb && echo yes)
own_netlist = $(if $(call own_signoff,$(1)),build/signoff/$(1)/layout/final.v,build/$(1)/final.v)
own_spef = $(if $(call own_signoff,$(1)),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/final.spef)
own_repair_logs = $(if $(filter fec_tile_eco1,$(1)),$(call own_repair_logs,fec_tile) build/$(1)/logs/11_eco.log,\
  build/$(1)/logs/8_cts_repair.log build/$(1)/logs/9_global_route.log build/$(1)/logs/11_eco.log)

# A check's output goes to its log too, and its status is the script's.
define own_run
	@mkdir -p build/own/$(1)
	@rm -f build/own/$(1)/$(2).result
	$(3) 2>&1 | tee build/own/$(1)/$(2).log; exit $${PIPESTATUS[0]}
endef

.PHONY: own-checks own-fec_phy own-fec_tile own-fec_tile_eco1 own-fec_tile-preview \
        $(foreach level,$(own_levels),$(addprefix own-$(level)-,$(own_checks_$(level))))

# Every check of every routed level runs, whatever the others give. The levels run side by side, each
# level's checks in order, since a tile's flat timing writes the clock sinks that its next two checks
# read; each check's output is in its own log. The summary has a line for each check of each level and
# fails if any line does.
own-checks:
	rm -f build/own/summary.txt $(foreach level,$(own_levels),build/own/$(level)/*.result)
	$(foreach level,$(own_routed),( for target in $(addprefix own-$(level)-,$(own_checks_$(level))); do \
	  $(MAKE) --no-print-directory -f $(own_makefile) $$target > /dev/null 2>&1 || true; \
	done ) & ) wait
	$(own_python) scripts/own/summary.py --out build/own/summary.txt \
	  $(foreach level,$(own_levels),$(level)=$(subst $(own_space),$(own_comma),$(strip $(own_checks_$(level)))))

own-fec_phy own-fec_tile own-fec_tile_eco1: own-%:
	status=0; \
	for target in $(addprefix own-$*-,$(own_checks_$*)); do \
	  $(MAKE) --no-print-directory -f $(own_makefile) $$target || status=1; \
	done; \
	exit $$status

# TIMING
# The tile's four sessions also write the table of clock sinks at SS that the next two checks read.
$(addprefix own-,$(addsuffix -flat_timing,$(own_tiles))): own-%-flat_timing:
	$(call own_run,$*,flat_timing,$(own_python) scripts/own/flat_timing.py --out build/own/$* \
	  --tile-netlist $(call own_netlist,$*) --tile-spef $(call own_spef,$*,CORNER) \
	  --phy-netlist $(call own_netlist,fec_phy) --phy-spef $(call own_spef,fec_phy,CORNER) \
	  --offset-search 80)

own_sinks_inputs = $(call own_netlist,$(1)) $(call own_spef,$(1),SS) $(call own_netlist,fec_phy) \
                   $(call own_spef,fec_phy,SS)

$(addprefix own-,$(addsuffix -clock_insertion,$(own_tiles))): own-%-clock_insertion:
	$(call own_run,$*,clock_insertion,$(own_python) scripts/own/clock_insertion.py --level fec_tile \
	  --sinks build/own/$*/sinks_SS.tsv --inputs $(call own_sinks_inputs,$*) --limits "$(own_clocks_$*)" \
	  --out build/own/$*)

$(addprefix own-,$(addsuffix -offsets,$(own_tiles))): own-%-offsets:
	$(call own_run,$*,offsets,$(own_python) scripts/own/offsets.py --sinks build/own/$*/sinks_SS.tsv \
	  --inputs $(call own_sinks_inputs,$*) --limits "$(own_clocks_$*)" --offset-limit $(own_offset_ps) \
	  --out build/own/$*)

own-fec_phy-clock_insertion:
	$(call own_run,fec_phy,clock_insertion,$(own_python) scripts/own/clock_insertion.py --level fec_phy --run-sta \
	  --sinks build/own/fec_phy/sinks_SS.tsv --limits "$(own_clocks_fec_phy)" \
	  --phy-netlist $(call own_netlist,fec_phy) --phy-spef $(call own_spef,fec_phy,SS) --out build/own/fec_phy)

# LAYOUT
$(addprefix own-,$(addsuffix -hold_buffers,$(own_levels))): own-%-hold_buffers:
	$(call own_run,$*,hold_buffers,LEVEL=$* DATABASE=build/$*/12_route_check.odb OUT=build/own/$* \
	  LIMIT_PCT=$(own_hold_pct_$*) REPAIR_LOGS="$(call own_repair_logs,$*)" $(own_openroad) scripts/own/hold_buffers.tcl)

$(addprefix own-,$(addsuffix -vt_share,$(own_levels))): own-%-vt_share:
	$(call own_run,$*,vt_share,LEVEL=$* DATABASE=build/$*/12_route_check.odb OUT=build/own/$* \
	  LIMIT_PCT=$(own_slvt_pct) $(own_openroad) scripts/own/vt_share.tcl)

# The plan's utilizations are starting figures, so they are judged on the placed database, before the
# clock tree and timing repair add their cells. The channels are the same on every later database.
$(addprefix own-,$(addsuffix -floor_metrics,$(own_levels))): own-%-floor_metrics:
	$(call own_run,$*,floor_metrics,LEVEL=$* DATABASE=build/$*/6_detail_place.odb OUT=build/own/$* \
	  UTILIZATION_PCT=$(own_utilization_$*) UTILIZATION_BAND=$(own_utilization_band) CHANNEL_UM=$(own_channel_um) \
	  $(own_openroad) scripts/own/floor_metrics.tcl)

# SCAN
own-fec_phy-scan_shift:
	$(call own_run,fec_phy,scan_shift,$(own_python) scripts/own/scan_shift.py --level fec_phy \
	  --netlists $(call own_netlist,fec_phy) --reports build/fec_phy/logs/5_global_place.log --out build/own/fec_phy)

# The ECO'd tile keeps the tile's chains, so the tile's placement log gives them.
$(addprefix own-,$(addsuffix -scan_shift,$(own_tiles))): own-%-scan_shift:
	$(call own_run,$*,scan_shift,$(own_python) scripts/own/scan_shift.py --level fec_tile \
	  --netlists $(call own_netlist,$*) $(call own_netlist,fec_phy) \
	  --reports build/fec_tile/logs/5_global_place.log build/fec_phy/logs/5_global_place.log --out build/own/$*)

# BURSTS
# The tile bench's burst runs on both final netlists, with cells from the kit's Liberty. The build
# takes most of the time (about 8 minutes on 3 cores), each run seconds.
$(addprefix own-,$(addsuffix -bursts,$(own_tiles))): own-%-bursts:
	$(call own_run,$*,bursts,$(own_python) scripts/own/bursts.py --tile-netlist $(call own_netlist,$*) \
	  --phy-netlist $(call own_netlist,fec_phy) --design $(own_design_$*) --jobs 3 --out build/own/$*)

# TILE BEFORE ROUTING
# Until the tile is routed, the checks that its stage already decides run on that stage's database
# (OWN_STAGE, 6_detail_place or later), with the flow's placement estimate of the top's wires, in
# build/own/fec_tile.STAGE. These figures are not sign-off.
OWN_STAGE ?= 6_detail_place
own_preview := build/own/fec_tile.$(OWN_STAGE)
own_preview_database := build/fec_tile/$(OWN_STAGE).odb
own_preview_tree := $(filter 7_% 8_% 9_%,$(OWN_STAGE))
own_preview_repair := $(filter 8_% 9_%,$(OWN_STAGE))

own-fec_tile-preview:
	mkdir -p $(own_preview)
	rm -f $(own_preview)/*.result
	LEVEL=fec_tile STAGE=$(OWN_STAGE) DONT_USE_CELLS="$(DONT_USE)" NETLIST=$(own_preview)/fec_tile.v \
	  SPEF=$(own_preview)/fec_tile.spef $(own_openroad) scripts/own/write_netlist.tcl
	-LEVEL=fec_tile DATABASE=$(own_preview_database) OUT=$(own_preview) LIMIT_PCT=$(own_slvt_pct) \
	  $(own_openroad) scripts/own/vt_share.tcl
	-LEVEL=fec_tile DATABASE=$(own_preview_database) OUT=$(own_preview) \
	  UTILIZATION_PCT=$(own_utilization_fec_tile) UTILIZATION_BAND=$(own_utilization_band) \
	  CHANNEL_UM=$(own_channel_um) $(own_openroad) scripts/own/floor_metrics.tcl
	-$(own_python) scripts/own/scan_shift.py --level fec_tile --netlists $(own_preview)/fec_tile.v \
	  $(call own_netlist,fec_phy) --reports build/fec_tile/logs/5_global_place.log \
	  build/fec_phy/logs/5_global_place.log --out $(own_preview)
	$(if $(own_preview_tree),-$(own_python) scripts/own/clock_insertion.py --level fec_tile --run-sta \
	  --sinks $(own_preview)/sinks_SS.tsv --limits "$(own_clocks_fec_tile)" --tile-netlist $(own_preview)/fec_tile.v \
	  --tile-spef $(own_preview)/fec_tile.spef --phy-netlist $(call own_netlist,fec_phy) \
	  --phy-spef $(call own_spef,fec_phy,SS) --out $(own_preview))
	$(if $(own_preview_tree),-$(own_python) scripts/own/offsets.py --sinks $(own_preview)/sinks_SS.tsv \
	  --limits "$(own_clocks_fec_tile)" --offset-limit $(own_offset_ps) --out $(own_preview))
	$(if $(own_preview_repair),-LEVEL=fec_tile DATABASE=$(own_preview_database) OUT=$(own_preview) \
	  LIMIT_PCT=$(own_hold_pct_fec_tile) \
	  REPAIR_LOGS="$(wordlist 1,$(if $(filter 9_%,$(OWN_STAGE)),2,1),$(call own_repair_logs,fec_tile))" \
	  $(own_openroad) scripts/own/hold_buffers.tcl)
	cat $(own_preview)/*.result
	! grep -q ^FAIL $(own_preview)/*.result
