LEVEL ?= psu_slice
NUM_THREADS ?= 4
export NUM_THREADS

PARTITIONS := psu_slice psu_tracker
LEVELS := $(PARTITIONS) kohatu_psu
STAGES := synth floorplan pdn global place groute cts route eco final gds abstract

.PHONY: all libs model ci signoff $(STAGES)
.PHONY: handoff $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) handoff))

all: handoff

# GDS, LEF, Liberty at three corners, netlist and SPEF of every level
handoff: $(LEVELS:%=%-handoff)

$(STAGES): %: $(LEVEL)-%

# kit libraries, unpacked once so that Yosys and ABC read them directly
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := build/flow/lib
LIB_SOURCES := $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_*.lib*)))
LIBS := $(addprefix $(LIB_DIR)/,$(notdir $(LIB_SOURCES:.gz=)))
MACROS := fakeram7_64x256 fakeregfile_128x64 fakeram_256x128
LIBS += $(foreach corner,slow typical fast,$(MACROS:%=$(LIB_DIR)/%_$(corner).lib))

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	cp $< $@

$(LIB_DIR)/%_slow.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	sed 's/^library(\(.*\))/library(\1_slow)/' $< > $@

$(LIB_DIR)/%_typical.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	sed 's/^library(\(.*\))/library(\1_typical)/' $< > $@

$(LIB_DIR)/%_fast.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(LIB_DIR)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

# sources of each level, where the top reads the partitions' RTL for their ports only
rtl_psu_slice := $(sort $(wildcard rtl/psu_slice*.sv)) rtl/psu_sram_64x256.sv rtl/psu_clock_gate.sv
rtl_psu_tracker := $(sort $(wildcard rtl/psu_tracker*.sv)) rtl/psu_rf_128x64.sv \
  rtl/psu_sram_256x128.sv rtl/psu_clock_gate.sv
rtl_kohatu_psu := rtl/kohatu_psu.sv $(sort $(wildcard rtl/psu_top_*.sv)) rtl/psu_sync.sv \
  rtl/psu_reset_sync.sv $(sort $(rtl_psu_slice) $(rtl_psu_tracker))

# abstract and timing views of each level, from which the top is built
views = $(foreach view,.lef _slow.lib _typical.lib _fast.lib,build/$(1)/$(1)$(view))
# what the abstract stage hands on besides: each mode's SDC and the SPEF under
# each corner's name
handoff_views = $(call views,$(1)) $(foreach view,_func.sdc _shift.sdc _slow.spef _typical.spef _fast.spef,build/$(1)/$(1)$(view))
blocks_kohatu_psu := $(call views,psu_slice) $(call views,psu_tracker)
gds_kohatu_psu := $(PARTITIONS:%=build/%/6_final.gds)
chains_kohatu_psu := $(PARTITIONS:%=build/%/reports/scan_chains.txt)
branches_kohatu_psu := flow/partition_clocks.tcl
# a level's closure settings for the tree and routing stages, where it has any
closure = $(wildcard flow/$(1)/closure.tcl)
$(foreach level,$(LEVELS),$(eval closure_$(level) := $(call closure,$(level))))
# a level's routing settings for the routing stage, where it has any
routing = $(wildcard flow/$(1)/routing.tcl)
$(foreach level,$(LEVELS),$(eval routing_$(level) := $(call routing,$(level))))
# a level's ECO settings, where it has any: the ECO stage then repairs the
# routed database, and the final stage starts from its result
eco = $(wildcard flow/$(1)/eco.tcl)
$(foreach level,$(LEVELS),$(eval eco_$(level) := $(call eco,$(level))))
routed = $(if $(eco_$(1)),build/$(1)/5_eco.odb,build/$(1)/5_route.odb)

STAGE := flow/stage.sh
COMMON := flow/asap7.tcl flow/common.tcl
OPENROAD := openroad -no_splash -no_init -threads $(NUM_THREADS) -exit

define level_rules
$(1)-synth: libs
	@LEVEL=$(1) RTL_FILES="$$(rtl_$(1))" $$(STAGE) $(1) synth \
	  "flow/asap7.tcl flow/synth.tcl flow/abc.script flow/clock_gate_map.v \
	  flow/$(1)/settings.tcl $$(rtl_$(1))" \
	  "build/$(1)/1_synth.v" \
	  yosys -c flow/synth.tcl

$(1)-floorplan: $(1)-synth $(if $(filter kohatu_psu,$(1)),$(PARTITIONS:%=%-abstract))
	@LEVEL=$(1) $$(STAGE) $(1) floorplan \
	  "$$(COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/$(1)/settings.tcl \
	  flow/$(1)/floorplan.tcl constraints/$(1).sdc build/$(1)/1_synth.v $$(blocks_$(1))" \
	  "build/$(1)/2_floorplan.odb" \
	  $$(OPENROAD) flow/floorplan.tcl

$(1)-pdn: $(1)-floorplan
	@LEVEL=$(1) $$(STAGE) $(1) pdn \
	  "$$(COMMON) flow/pdn.tcl flow/$(1)/settings.tcl flow/$(1)/pdn.tcl build/$(1)/2_floorplan.odb" \
	  "build/$(1)/3_pdn.odb" \
	  $$(OPENROAD) flow/pdn.tcl

$(1)-global: $(1)-pdn
	@LEVEL=$(1) $$(STAGE) $(1) global \
	  "$$(COMMON) flow/global_place.tcl flow/port_registers.tcl $$(wildcard flow/$(1)/fixed_cells.tcl) flow/$(1)/settings.tcl constraints/$(1).sdc \
	  build/$(1)/3_pdn.odb $$(blocks_$(1))" \
	  "build/$(1)/4_1_global_place.odb" \
	  $$(OPENROAD) flow/global_place.tcl

$(1)-place: $(1)-global
	@LEVEL=$(1) $$(STAGE) $(1) place \
	  "$$(COMMON) flow/place.tcl flow/port_registers.tcl flow/buffer_tree.tcl flow/picture.py flow/$(1)/settings.tcl \
	  $$(if $$(blocks_$(1)),flow/partition_repeaters.tcl) \
	  constraints/$(1).sdc build/$(1)/4_1_global_place.odb $$(blocks_$(1))" \
	  "build/$(1)/4_place.odb" \
	  $$(OPENROAD) flow/place.tcl

$(1)-groute: $(1)-place
	@LEVEL=$(1) $$(STAGE) $(1) groute \
	  "$$(COMMON) flow/groute.tcl flow/$(1)/settings.tcl build/$(1)/4_place.odb" \
	  "build/$(1)/reports/groute.txt" \
	  $$(OPENROAD) flow/groute.tcl

$(1)-cts: $(1)-place
	@LEVEL=$(1) $$(STAGE) $(1) cts \
	  "$$(COMMON) flow/cts.tcl flow/clock_gates.tcl flow/buffer_tree.tcl flow/scan_stitch.tcl flow/port_clocks.tcl flow/port_hold.tcl flow/$(1)/settings.tcl \
	  $$(closure_$(1)) $$(branches_$(1)) constraints/$(1).sdc build/$(1)/4_place.odb $$(blocks_$(1)) $$(chains_$(1))" \
	  "build/$(1)/5_cts.odb" \
	  $$(OPENROAD) flow/cts.tcl

$(1)-route: $(1)-cts
	@LEVEL=$(1) $$(STAGE) $(1) route \
	  "$$(COMMON) flow/route.tcl flow/fill.tcl flow/$(1)/settings.tcl $$(closure_$(1)) $$(routing_$(1)) constraints/$(1).sdc \
	  build/$(1)/5_cts.odb $$(blocks_$(1))" \
	  "build/$(1)/5_route.odb" \
	  $$(OPENROAD) flow/route.tcl

$(1)-eco: $(1)-route
	@LEVEL=$(1) $$(STAGE) $(1) eco \
	  "$$(COMMON) flow/eco.sh flow/eco.tcl flow/fill.tcl flow/$(1)/settings.tcl $$(closure_$(1)) $$(eco_$(1)) \
	  constraints/$(1).sdc build/$(1)/5_route.odb $$(blocks_$(1))" \
	  "build/$(1)/5_eco.odb" \
	  flow/eco.sh

$(1)-final: $(if $(eco_$(1)),$(1)-eco,$(1)-route)
	@LEVEL=$(1) $$(STAGE) $(1) final \
	  "$$(COMMON) flow/finish.tcl flow/fill.tcl flow/$(1)/settings.tcl constraints/$(1).sdc \
	  $$(call routed,$(1)) $$(blocks_$(1))" \
	  "build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef" \
	  $$(OPENROAD) flow/finish.tcl

$(1)-gds: $(1)-final $(if $(filter kohatu_psu,$(1)),$(PARTITIONS:%=%-gds))
	@LEVEL=$(1) $$(STAGE) $(1) gds \
	  "flow/gds.sh build/$(1)/6_final.def $$(gds_$(1))" \
	  "build/$(1)/6_final.gds" \
	  flow/gds.sh $(1) $(1) $$(gds_$(1))

$(1)-abstract: $(1)-final
	@LEVEL=$(1) $$(STAGE) $(1) abstract \
	  "$$(COMMON) flow/abstract.sh flow/abstract.tcl flow/$(1)/settings.tcl constraints/$(1).sdc \
	  build/$(1)/6_final.odb build/$(1)/6_final.spef $$(blocks_$(1))" \
	  "$$(call handoff_views,$(1))" \
	  flow/abstract.sh

$(1)-handoff: $(1)-gds $(1)-abstract
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

model:
	$(MAKE) -C model/murphi

ci:
	bash scripts/ci.sh

# every level's sign-off, then the project's own checks on the final
# databases; each runs whatever failed before it, and the target fails at the
# end if any did. The partitions' floorplan targets are judged on their
# placement, before the repairs add cells, and the top's once its scan chains
# are stitched.
TOP_FIRST := kohatu_psu psu_slice psu_tracker
FINAL_NETLISTS := $(TOP_FIRST:%=build/%/6_final.v)
FINAL_SPEF := $(TOP_FIRST:%=build/%/6_final.spef)
signoff: all
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	mkdir -p build/checks; \
	IR_WORK=build/checks/top_ir scripts/check_top_ir.sh build/kohatu_psu/6_final.odb \
	  build/signoff/kohatu_psu/power/instances.tsv $(PARTITIONS:%=build/signoff/%/report.json) \
	  >build/checks/top_ir.txt 2>&1 || status=1; \
	cat build/checks/top_ir.txt; \
	IR_TOP_PINS=build/checks/top_ir.txt scripts/check_implementation.sh || status=1; \
	for level in $(PARTITIONS); do \
	  scripts/check_floorplan.sh $$level build/$$level/4_place.odb || status=1; \
	done; \
	scripts/check_floorplan.sh kohatu_psu build/kohatu_psu/6_final.odb || status=1; \
	scripts/flat_timing.sh build/checks/flat $(FINAL_NETLISTS) $(FINAL_SPEF) || status=1; \
	scripts/check_port_skew.sh build/checks/port_skew $(FINAL_NETLISTS) $(FINAL_SPEF) || status=1; \
	scripts/check_abutted_ports.sh $(TOP_FIRST:%=build/%/6_final.odb) || status=1; \
	SCAN_JOBS=4 SCAN_WORK=build/checks/scan scripts/scan_shift.sh kohatu_psu $(FINAL_NETLISTS) || status=1; \
	exit $$status

# the README's layout picture, rendered from the top's final GDS by metal
# cover (scripts/render_layout.py); committed under runs/ with the run named
.PHONY: picture
picture: kohatu_psu-gds
	$(PYTHON_EXE) scripts/render_layout.py build/kohatu_psu/6_final.gds runs/kohatu_psu_layout.png 800
