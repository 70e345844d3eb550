# Luxor-SNP implementation flow: make LEVEL-STAGE, for example
# make snp_partition-place or make luxor_snp-floorplan

SHELL := /bin/bash
THREADS ?= 4
BUILD := build
BLOCKS ?= $(BUILD)
LEVELS := snp_partition luxor_snp

# Partition
snp_partition_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/partition/*.v))
snp_partition_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
snp_partition_HARDENED :=
snp_partition_TOP_SIGNAL_LAYER := Metal5
snp_partition_PLACE_DENSITY := 0.60
snp_partition_KEEP_MODULES :=
# Booth multipliers, and the complex MAC's operand sums and partial
# products mapped as units of their own (see the synthesis script)
snp_partition_ARITHMETIC := -booth
snp_partition_MAPPING_UNITS := mac_operand_sums rtl/partition/snp_complex_mac.v:7[456].* \
	mac_products rtl/partition/snp_complex_mac.v:12[0-5].*
snp_partition_ARRAYS :=

# Top, with the partition as a hardened block
luxor_snp_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/partition/*.v)) $(sort $(wildcard rtl/top/*.v))
luxor_snp_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
luxor_snp_HARDENED := snp_partition
luxor_snp_TOP_SIGNAL_LAYER := TopMetal1
luxor_snp_PLACE_DENSITY := 0.60
luxor_snp_KEEP_MODULES := *
luxor_snp_ARITHMETIC := -booth -arith_tree
luxor_snp_MAPPING_UNITS :=
luxor_snp_ARRAYS := -nowiden
# The top's detailed route stops after 20 iterations at most, so that a
# route that does not converge still leaves a database and its report.
# Runs 36 to 39, with the working memories stacked in the middle of the
# spine, did not converge (1,950 violations in run 38's eleventh
# iteration). The final stage reads the top's second ECO round, which
# repairs hold on the first round's extracted routes: after one round the
# working memory 0's address inputs missed hold by 0.197 ns at the fast
# corner, where the first round's estimate had met it (top run 51).
# The top's antenna stage takes up what its last stage left (run 58). At
# the top a sizing stage follows the second round: in top run 63 two
# sg13g2_buf_2 that the second round's design repair put on a path from
# the distributor into the core configuration (one drove 0.20 pF at 0.65
# ns of slew) left it at -0.50 ns by the flow's count, and a third round
# stopped in its setup repair (flow/resize.tcl). The partition's last
# stage is a useful-skew step after the third round: partition run 62
# ended at -0.061 ns on one CMAC register with 0.27 ns of hold slack to
# spare, and a fourth round, which routes every net again, ended at
# -0.11 ns (flow/skew.tcl). The top does not take that stage: its first
# use, after the sizing stage of top run 67, crashed OpenROAD in
# dbInst::destroy when it took a buffer out again, and that run's sizing
# stage had already met setup (+0.02 ns by the flow's count). The top's
# sizing stage also moves registers and buffers beside the logic gates that
# drive them from far away (top runs 82 and 83). After its antenna stage
# the top widens single-width pieces of its clock trunks that the router
# left longer than the trunk check's 3 um taper (flow/trunk_taper.tcl; top
# runs 63, 64 and 81 to 83 reached clk_trunk_west's output pin through 3.14
# um of single-width Metal2).
luxor_snp_ROUTE_END_ITER := 20
luxor_snp_RESIZE_SOURCE := 7_eco2
luxor_snp_SKEW_SOURCE :=
luxor_snp_ANTENNA_SOURCE := 7_resize
luxor_snp_TAPER_SOURCE := 7_antenna
luxor_snp_FINAL_SOURCE := 7_taper
# The top's antenna stage puts a diode at each input of its memories
# (flow/block_antennas.tcl). The partition's memory inputs have none of
# their own.
luxor_snp_MEMORY_ANTENNAS := 1
snp_partition_MEMORY_ANTENNAS :=
snp_partition_ROUTE_END_ITER :=
snp_partition_SKEW_SOURCE := 7_eco3
snp_partition_ANTENNA_SOURCE := 7_skew
snp_partition_TAPER_SOURCE :=
snp_partition_FINAL_SOURCE := 7_skew
luxor_snp_VIEWS = $(BLOCKS)/snp_partition/views/snp_partition.lef \
	$(BLOCKS)/snp_partition/views/snp_partition.slow.lib \
	$(BLOCKS)/snp_partition/views/snp_partition.fast.lib \
	$(BLOCKS)/snp_partition/views/snp_partition.slow.clock

CLOCK_PERIOD_PS := 7142

# Layout views for the stream-out
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
lef_files = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$($(1)_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
	$(foreach block,$($(1)_HARDENED),$(BLOCKS)/$(block)/views/$(block).lef)
gds_files = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$($(1)_MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) \
	$(foreach block,$($(1)_HARDENED),$(BLOCKS)/$(block)/final.gds)
luxor_snp_GDS = $(BLOCKS)/snp_partition/final.gds
# Thread counts of each level's stages, whatever THREADS says: the placer
# and router give the same layout again only at the same count, and these
# are the counts that built the signed-off partition (run 80) and top (run
# 84). THREADS sets the sign-off runs and the own scripts.
snp_partition_THREADS ?= 6
luxor_snp_THREADS ?= 8

# Settings in every stage's checksum; the route's iteration cap and the
# final stage's source count only from the stage that reads them
settings = $($(1)_MACROS) $($(1)_HARDENED) $($(1)_TOP_SIGNAL_LAYER) $($(1)_PLACE_DENSITY)

environment = LEVEL=$(1) BUILD=$(BUILD)/$(1) THREADS=$($(1)_THREADS) \
	MACROS="$($(1)_MACROS)" HARDENED="$($(1)_HARDENED)" BLOCKS=$(BLOCKS) \
	TOP_SIGNAL_LAYER=$($(1)_TOP_SIGNAL_LAYER) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
	FINAL_SOURCE=$($(1)_FINAL_SOURCE) MEMORY_ANTENNAS=$($(1)_MEMORY_ANTENNAS) \
	$(if $($(1)_ROUTE_END_ITER),ROUTE_END_ITER=$($(1)_ROUTE_END_ITER))

openroad = $(call environment,$(1)) openroad -no_init -exit $(2) 2>&1 | tee $(BUILD)/$(1)/$(3).log; \
	test $${PIPESTATUS[0]} -eq 0

# A stage reruns only when the content of its inputs changes: each stage
# depends on a checksum file that is rewritten only when the sums differ.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
$(BUILD)/$(1)/1_synth.sum: $$($(1)_RTL) flow/synth.tcl flow/abc.script flow/abc.constr FORCE
	$$(call checksum,$($(1)_MACROS) $($(1)_HARDENED) $(CLOCK_PERIOD_PS) $($(1)_KEEP_MODULES) $($(1)_ARITHMETIC) $($(1)_ARRAYS) $($(1)_MAPPING_UNITS))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	LEVEL=$(1) OUTPUT=$$@ MACROS="$($(1)_MACROS) $(foreach block,$($(1)_HARDENED),$($(block)_MACROS))" \
		HARDENED="$($(1)_HARDENED)" KEEP_MODULES="$($(1)_KEEP_MODULES)" \
		ARITHMETIC="$($(1)_ARITHMETIC)" MAPPING_UNITS="$($(1)_MAPPING_UNITS)" \
		ARRAYS="$($(1)_ARRAYS)" \
		RTL_FILES="$$($(1)_RTL)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
		yosys -q -c flow/synth.tcl -l $(BUILD)/$(1)/1_synth.log > /dev/null

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/1_synth.v flow/setup.tcl flow/floorplan.tcl \
		flow/$(1).floorplan.tcl constraints/$(1).func.sdc $($(1)_VIEWS) FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	$$(call openroad,$(1),flow/floorplan.tcl,2_floorplan)

$(BUILD)/$(1)/3_pdn.sum: $(BUILD)/$(1)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl flow/$(1).pdn.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sum
	$$(call openroad,$(1),flow/pdn.tcl,3_pdn)

$(BUILD)/$(1)/4_1_global_place.sum: $(BUILD)/$(1)/3_pdn.odb flow/setup.tcl flow/global_place.tcl \
		flow/scan_stitch.tcl flow/$(1).scan.tcl constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/4_1_global_place.odb: $(BUILD)/$(1)/4_1_global_place.sum
	$$(call openroad,$(1),flow/global_place.tcl,4_1_global_place)

$(BUILD)/$(1)/4_place.sum: $(BUILD)/$(1)/4_1_global_place.odb flow/setup.tcl flow/place.tcl flow/repair.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.sum
	$$(call openroad,$(1),flow/place.tcl,4_place)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-check-floorplan
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(BUILD)/$(1)/5_1_cts_tree.sum: $(BUILD)/$(1)/4_place.odb flow/setup.tcl flow/cts.tcl flow/clock_tree.tcl flow/$(1).cts.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/5_1_cts_tree.odb: $(BUILD)/$(1)/5_1_cts_tree.sum
	$$(call openroad,$(1),flow/cts.tcl,5_1_cts_tree)

$(BUILD)/$(1)/5_cts.sum: $(BUILD)/$(1)/5_1_cts_tree.odb flow/setup.tcl flow/cts_repair.tcl flow/repair.tcl flow/clock_tree.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.sum
	$$(call openroad,$(1),flow/cts_repair.tcl,5_cts)

$(BUILD)/$(1)/6_route.sum: $(BUILD)/$(1)/5_cts.odb flow/setup.tcl flow/route.tcl flow/repair.tcl flow/block_antennas.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_ROUTE_END_ITER))
$(BUILD)/$(1)/6_route.odb: $(BUILD)/$(1)/6_route.sum
	$$(call openroad,$(1),flow/route.tcl,6_route)

$(BUILD)/$(1)/7_eco.sum: $(BUILD)/$(1)/6_route.odb flow/setup.tcl flow/eco.tcl flow/repair.tcl \
		$(wildcard flow/$(1).eco.tcl) constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/7_eco.odb: $(BUILD)/$(1)/7_eco.sum
	ECO_SOURCE=6_route ECO_STAGE=7_eco $$(call openroad,$(1),flow/eco.tcl,7_eco)

# A second round takes up what the first round's new routes changed
$(BUILD)/$(1)/7_eco2.sum: $(BUILD)/$(1)/7_eco.odb flow/setup.tcl flow/eco.tcl flow/repair.tcl \
		$(wildcard flow/$(1).eco.tcl) constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/7_eco2.odb: $(BUILD)/$(1)/7_eco2.sum
	ECO_SOURCE=7_eco ECO_STAGE=7_eco2 $$(call openroad,$(1),flow/eco.tcl,7_eco2)

# A third round takes up the second round's new routes (partition run 43:
# a wire buffer that the second round put on a net it then routed long)
$(BUILD)/$(1)/7_eco3.sum: $(BUILD)/$(1)/7_eco2.odb flow/setup.tcl flow/eco.tcl flow/repair.tcl \
		$(wildcard flow/$(1).eco.tcl) constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)))
$(BUILD)/$(1)/7_eco3.odb: $(BUILD)/$(1)/7_eco3.sum
	ECO_SOURCE=7_eco2 ECO_STAGE=7_eco3 $$(call openroad,$(1),flow/eco.tcl,7_eco3)

# Setup repaired by sizing alone on the last round's extraction
$(BUILD)/$(1)/7_resize.sum: $(BUILD)/$(1)/$($(1)_RESIZE_SOURCE).odb flow/setup.tcl flow/resize.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_RESIZE_SOURCE))
$(BUILD)/$(1)/7_resize.odb: $(BUILD)/$(1)/7_resize.sum
	RESIZE_SOURCE=$($(1)_RESIZE_SOURCE) $$(call openroad,$(1),flow/resize.tcl,7_resize)

# Useful skew on the last round's routes: registers that miss setup by a
# little are clocked later, and only the nets that changed are routed again
$(BUILD)/$(1)/7_skew.sum: $(BUILD)/$(1)/$($(1)_SKEW_SOURCE).odb flow/setup.tcl flow/skew.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_SKEW_SOURCE))
$(BUILD)/$(1)/7_skew.odb: $(BUILD)/$(1)/7_skew.sum
	SKEW_SOURCE=$($(1)_SKEW_SOURCE) $$(call openroad,$(1),flow/skew.tcl,7_skew)

# Antennas left by the last round, repaired with more diodes a pass
$(BUILD)/$(1)/7_antenna.sum: $(BUILD)/$(1)/$($(1)_ANTENNA_SOURCE).odb flow/setup.tcl flow/antenna.tcl flow/block_antennas.tcl FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_ANTENNA_SOURCE) $($(1)_MEMORY_ANTENNAS))
$(BUILD)/$(1)/7_antenna.odb: $(BUILD)/$(1)/7_antenna.sum
	ANTENNA_SOURCE=$($(1)_ANTENNA_SOURCE) $$(call openroad,$(1),flow/antenna.tcl,7_antenna)

# Single-width pieces of the clock trunks over the taper widened to the
# trunk rule, with no new route
$(BUILD)/$(1)/7_taper.sum: $(BUILD)/$(1)/$($(1)_TAPER_SOURCE).odb flow/setup.tcl flow/trunk_taper.tcl FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_TAPER_SOURCE))
$(BUILD)/$(1)/7_taper.odb: $(BUILD)/$(1)/7_taper.sum
	TAPER_SOURCE=$($(1)_TAPER_SOURCE) $$(call openroad,$(1),flow/trunk_taper.tcl,7_taper)

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/$($(1)_FINAL_SOURCE).odb flow/setup.tcl flow/final.tcl \
		constraints/$(1).func.sdc FORCE
	$$(call checksum,$(call settings,$(1)) $($(1)_FINAL_SOURCE))
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum
	$$(call openroad,$(1),flow/final.tcl,final)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $($(1)_GDS)
	klayout -b -r flow/gds.py -rd layout_def=$(BUILD)/$(1)/final.def -rd top=$(1) -rd out=$$@ \
		-rd lefs="$$(call lef_files,$(1))" -rd cells="$$(call gds_files,$(1))" \
		2>&1 | tee $(BUILD)/$(1)/final.gds.log; test $$$${PIPESTATUS[0]} -eq 0

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-eco2 $(1)-eco3 $(1)-resize $(1)-skew $(1)-antenna $(1)-taper $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(1)/5_cts.odb
$(1)-route: $(BUILD)/$(1)/6_route.odb
$(1)-eco: $(BUILD)/$(1)/7_eco.odb
$(1)-eco2: $(BUILD)/$(1)/7_eco2.odb
$(1)-eco3: $(BUILD)/$(1)/7_eco3.odb
$(1)-resize: $(BUILD)/$(1)/7_resize.odb
$(1)-skew: $(BUILD)/$(1)/7_skew.odb
$(1)-antenna: $(BUILD)/$(1)/7_antenna.odb
$(1)-taper: $(BUILD)/$(1)/7_taper.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb
$(1)-global-place: $(BUILD)/$(1)/4_1_global_place.odb
$(1)-place: $(BUILD)/$(1)/4_place.odb
$(1)-check-floorplan: $(BUILD)/$(1)/4_place.odb
	$(call environment,$(1)) DATABASE=$(BUILD)/$(1)/4_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/check_floorplan.log; \
		test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top, one corner per session
# The top reads the routed partition's views; VIEW_STAGE=5_cts lets it
# start earlier
VIEW_STAGE ?= final
$(BUILD)/snp_partition/views/snp_partition.lef: $(BUILD)/snp_partition/$(VIEW_STAGE).odb flow/abstract.tcl
	mkdir -p $(@D)
	$(call environment,snp_partition) VIEW=lef SOURCE_STAGE=$(VIEW_STAGE) openroad -no_init -exit flow/abstract.tcl \
		> $(BUILD)/snp_partition/abstract.lef.log 2>&1
.PHONY: snp_partition-views
snp_partition-views: $(luxor_snp_VIEWS) $(BUILD)/snp_partition/views/snp_partition.typ.lib
# The registers' clock latency, which each corner's view session writes
# beside its Liberty file
$(BUILD)/snp_partition/views/snp_partition.%.clock: $(BUILD)/snp_partition/views/snp_partition.%.lib
	@test -f $@
$(BUILD)/snp_partition/views/snp_partition.%.lib: $(BUILD)/snp_partition/$(VIEW_STAGE).odb flow/abstract.tcl
	mkdir -p $(@D)
	$(call environment,snp_partition) VIEW=$* CORNERS=$* SOURCE_STAGE=$(VIEW_STAGE) openroad -no_init -exit flow/abstract.tcl \
		> $(BUILD)/snp_partition/abstract.$*.log 2>&1

.PHONY: synthesis floorplan pdn place check-floorplan ci-flow FORCE
synthesis: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
pdn: $(foreach level,$(LEVELS),$(level)-pdn)
place: $(foreach level,$(LEVELS),$(level)-place)
check-floorplan: $(foreach level,$(LEVELS),$(level)-check-floorplan)

# The partition through global placement, then its constraints, macros
# and supplies
ci-flow: $(BUILD)/snp_partition/4_1_global_place.odb
	$(call environment,snp_partition) DATABASE=$(BUILD)/snp_partition/4_1_global_place.odb \
		openroad -no_init -exit flow/ci_checks.tcl 2>&1 | tee $(BUILD)/snp_partition/ci_checks.log; \
		test $${PIPESTATUS[0]} -eq 0

# CI: function checks at both levels, the partition to global placement with
# its checks, early constraint checks, floorplan and scan targets on the
# placed partition, four-state reset simulation, order FIFO at its full depth
CI := $(BUILD)/ci

.PHONY: ci ci-function ci-early ci-floorplan ci-xcheck
ci: ci-function ci-flow ci-early ci-floorplan ci-xcheck ci-antenna-gds order-fifo

ci-function:
	signoff run signoff/snp_partition.toml --only lock,design,bench,coverage,mutants -j 12 --out $(CI)/snp_partition.function
	signoff run signoff/luxor_snp.toml --only lock,design,bench,coverage,mutants -j 12 --out $(CI)/luxor_snp.function

ci-early: $(BUILD)/snp_partition/4_1_global_place.odb $(BUILD)/luxor_snp/1_synth.v
	signoff run signoff/snp_partition.toml --early $(BUILD)/snp_partition/4_1_global_place.odb --out $(CI)/snp_partition.early
	signoff run signoff/luxor_snp.toml --early $(BUILD)/luxor_snp/1_synth.v --out $(CI)/luxor_snp.early

# The keep-out and legality checks need a legalized database, so the
# floorplan and scan check reads the partition after detailed placement
ci-floorplan: snp_partition-check-floorplan

ci-xcheck:
	bash scripts/xcheck.sh

# The GDS antenna check on its two test layouts: it must fail on the gate
# under a plate with no diode and pass once a diode joins it on Metal1
.PHONY: ci-antenna-gds
ci-antenna-gds:
	mkdir -p $(CI)/antenna
	klayout -b -r tests/antenna/layouts.py -rd out=$(CI)/antenna
	THREADS=2 scripts/antenna_gds.sh $(CI)/antenna/antenna_bad.gds antenna_test $(CI)/antenna/bad \
		> $(CI)/antenna/bad.log 2>&1; status=$$?; cat $(CI)/antenna/bad.log; \
		if [ $$status -eq 0 ] || ! grep -q '^FAIL  gate .* on Metal2, against 200$$' $(CI)/antenna/bad.log; then \
		echo "FAIL ci-antenna-gds: the check did not fail on the gate with no diode"; exit 1; fi
	THREADS=2 scripts/antenna_gds.sh $(CI)/antenna/antenna_good.gds antenna_test $(CI)/antenna/good

# The top bench's back-pressure run with three snapshot buffers a partition, the
# largest depth allowed, which fills the order FIFO to its 13 entries
.PHONY: order-fifo
order-fifo:
	OUT=$(BUILD)/order_fifo THREADS=$(THREADS) bash scripts/order_fifo.sh

# Own checks on the routed levels and their sign-off runs: utilization,
# flat insertion delay and skew, flat timing, supply EM, the clock trunks
# and the antennas in the top's GDS
SIGNOFF_RUNS ?= $(BUILD)/signoff
FLAT := TOP_RUN=$(SIGNOFF_RUNS)/luxor_snp BLOCK_RUNS=$(SIGNOFF_RUNS)/snp_partition WORK=$(BUILD)/flat
own_check = mkdir -p $(BUILD)/flat; $(1) 2>&1 | tee $(BUILD)/flat/$(2).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: own-checks utilization clock-report flat-timing em-check trunk-check antenna-gds
own-checks: utilization clock-report flat-timing em-check trunk-check antenna-gds

utilization:
	$(call own_check,openroad -python scripts/utilization.py $(BUILD)/snp_partition/final.odb,utilization.snp_partition)
	$(call own_check,openroad -python scripts/utilization.py $(BUILD)/luxor_snp/final.odb $(BUILD)/snp_partition/final.odb,utilization.luxor_snp)

# Every clock at each corner in CORNERS; the limits are judged on clk at
# the slow corner, and a miss at one corner does not hide the others
CORNERS ?= slow fast
clock-report:
	@mkdir -p $(BUILD)/flat; failed=0; for corner in $(CORNERS); do \
		$(FLAT) CORNER=$$corner sta -no_init -exit -threads $(THREADS) scripts/clock_report.tcl \
			> $(BUILD)/flat/clock_report.$$corner.log 2>&1 || failed=1; \
		grep -E '^(pass|FAIL|info|clock_report:) ' $(BUILD)/flat/clock_report.$$corner.log; \
	done; test $$failed -eq 0

# Every mode at both corners; a miss in one run does not hide the others
flat-timing:
	@mkdir -p $(BUILD)/flat; failed=0; for mode in func shift mbist; do for corner in slow fast; do \
		$(FLAT) MODE=$$mode CORNER=$$corner sta -no_init -exit scripts/flat_timing.tcl \
			> $(BUILD)/flat/flat_timing.$$mode.$$corner.log 2>&1 || failed=1; \
		tail -4 $(BUILD)/flat/flat_timing.$$mode.$$corner.log; \
	done; done; test $$failed -eq 0

em-check:
	$(call own_check,openroad -python scripts/em_check.py $(SIGNOFF_RUNS)/snp_partition,em_check.snp_partition)
	$(call own_check,openroad -python scripts/em_check.py $(SIGNOFF_RUNS)/luxor_snp,em_check.luxor_snp)

# Antennas in the top's GDS with what lies inside its blocks and memories
.PHONY: antenna-gds
antenna-gds:
	$(call own_check,THREADS=$(THREADS) scripts/antenna_gds.sh $(BUILD)/luxor_snp/final.gds luxor_snp $(BUILD)/flat/antenna_gds,antenna_gds.luxor_snp)

trunk-check:
	$(call own_check,RUN=$(SIGNOFF_RUNS)/snp_partition openroad -no_init -exit scripts/trunk_check.tcl,trunk_check.snp_partition)
	$(call own_check,RUN=$(SIGNOFF_RUNS)/luxor_snp LIBS=$(BUILD)/snp_partition/views/snp_partition.typ.lib openroad -no_init -exit scripts/trunk_check.tcl,trunk_check.luxor_snp)

# Top grid current before routing: the present grid script on a routed top
# database, solved with a sign-off run's power and judged by the EM script
GRID_DB ?= $(BUILD)/luxor_snp/final.odb
.PHONY: grid-estimate
grid-estimate:
	mkdir -p $(BUILD)/grid_estimate
	DB=$(GRID_DB) RUN=$(SIGNOFF_RUNS)/luxor_snp BLOCK_RUN=$(SIGNOFF_RUNS)/snp_partition OUT=$(BUILD)/grid_estimate \
		openroad -no_init -threads $(THREADS) -exit scripts/grid_estimate.tcl 2>&1 | tee $(BUILD)/grid_estimate/estimate.log; \
		test $${PIPESTATUS[0]} -eq 0
	openroad -python scripts/em_check.py $(BUILD)/grid_estimate 2>&1 | tee $(BUILD)/grid_estimate/em_check.log; \
		test $${PIPESTATUS[0]} -eq 0

# Scan shift through every chain of a placed or routed level
SCAN_STAGE ?= 4_place
.PHONY: scan-flush snp_partition-scan-flush luxor_snp-scan-flush
snp_partition-scan-flush: $(BUILD)/snp_partition/$(SCAN_STAGE).odb
	THREADS=$(THREADS) scripts/scan_flush.sh snp_partition $< $(BUILD)/snp_partition/scan_flush 2>&1 \
		| tee $(BUILD)/snp_partition/scan_flush.log; test $${PIPESTATUS[0]} -eq 0
luxor_snp-scan-flush: $(BUILD)/luxor_snp/$(SCAN_STAGE).odb $(BLOCKS)/snp_partition/$(SCAN_STAGE).odb
	THREADS=$(THREADS) scripts/scan_flush.sh luxor_snp $^ $(BUILD)/luxor_snp/scan_flush 2>&1 \
		| tee $(BUILD)/luxor_snp/scan_flush.log; test $${PIPESTATUS[0]} -eq 0
scan-flush: snp_partition-scan-flush luxor_snp-scan-flush

# Sign-off from a clean checkout: the partition to GDS with its three ECO
# rounds, its views, the top to GDS against them, sign-off at both levels
# and the own scripts on their results. The steps run under make -k, up to
# SIGNOFF_JOBS at a time, each with THREADS threads (keep their product
# within the machine's cores), as soon as the steps whose files they read
# are done: the partition's sign-off beside the top's build, the own
# scripts beside each other and beside the top's sign-off. A failed step
# stops only the steps that read its files. The top's sign-off waits for
# the partition's, since its levels check reads that run beside its own.
# Each step leaves its log and result in CHECKS, and the summary fails on
# any result other than pass.
CHECKS ?= $(BUILD)/checks
SIGNOFF_JOBS ?= 2
SIGNOFF_BUILD_STEPS := snp_partition-gds snp_partition-views luxor_snp-gds luxor_snp-abstract snp_partition-signoff \
	luxor_snp-signoff
SIGNOFF_CHECK_STEPS := snp_partition-scan-flush luxor_snp-scan-flush xcheck flat-timing clock-report \
	snp_partition-utilization luxor_snp-utilization snp_partition-em-check luxor_snp-em-check \
	snp_partition-trunk-check luxor_snp-trunk-check snp_partition-check-floorplan luxor_snp-check-floorplan \
	luxor_snp-antenna-gds
SIGNOFF_STEPS := $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_CHECK_STEPS)

# make signoff-checks runs the own scripts alone on levels and sign-off
# runs that are already built (BUILD, BLOCKS, SIGNOFF_RUNS) and writes
# only under CHECKS, so SIGNOFF_BUILT drops the steps' prerequisites.
after = $(if $(SIGNOFF_BUILT),,$(addprefix step-,$(1)))

# Under make -n a step shows only its command
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))
define step_run
@mkdir -p $(CHECKS); echo "step $(1)"; \
( $(2) ) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
failures=$$(grep -c '^FAIL' $(CHECKS)/$(1).log); \
first=$$( (grep '^FAIL' $(CHECKS)/$(1).log || grep '\*\*\* ' $(CHECKS)/$(1).log || tail -n 1 $(CHECKS)/$(1).log) \
	| head -n 1 | sed 's/^FAIL *//' | tr -s ' '); \
if [ $$status -eq 0 ]; then echo pass; elif [ $$failures -gt 1 ]; then echo "FAIL: $$first ($$failures FAIL lines)"; \
	else echo "FAIL: $$first"; fi > $(CHECKS)/$(1).result; \
echo "step $(1): $$(cat $(CHECKS)/$(1).result)"; exit $$status
endef
step = $(if $(dry_run),$(2),$(call step_run,$(1),$(2)))

# A sign-off run passes only on SIGNOFF PASS. After any other verdict but
# ERROR its reports are complete, so the step still lets the own scripts
# that read them run.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
signoff_command = signoff run signoff/$(1).toml $(2) $(SIGNOFF_ARGS) -j $(THREADS) --out $(SIGNOFF_RUNS)/$(1)
define signoff_run
@mkdir -p $(CHECKS); echo "step $(1)-signoff"; \
$(call signoff_command,$(1),$(2)) > $(CHECKS)/$(1)-signoff.log 2>&1; \
last=$$(tail -n 1 $(CHECKS)/$(1)-signoff.log); verdict=$$(echo "$$last" | grep -o '^SIGNOFF [A-Z]*'); \
if [ "$$verdict" = "SIGNOFF PASS" ]; then echo pass; elif [ -n "$$verdict" ]; then echo "FAIL: $$last"; \
	else echo "FAIL: no verdict, see $(CHECKS)/$(1)-signoff.log"; fi > $(CHECKS)/$(1)-signoff.result; \
echo "step $(1)-signoff: $$(cat $(CHECKS)/$(1)-signoff.result)"; \
[ -n "$$verdict" ] && [ "$$verdict" != "SIGNOFF ERROR" ]
endef
signoff_step = $(if $(dry_run),$(call signoff_command,$(1),$(2)),$(call signoff_run,$(1),$(2)))

define signoff_summary
@echo "signoff: results in $(CHECKS)"; failed=0; \
for step in $(1); do \
	result=$$(cat $(CHECKS)/$$step.result 2> /dev/null || echo "not run, a step that it needs failed"); \
	printf '  %-30s %s\n' $$step "$$result"; \
	[ "$$result" = pass ] || failed=$$((failed + 1)); \
done; \
echo "signoff: $$failed of $(words $(1)) steps failed"; test $$failed -eq 0
endef

.PHONY: signoff signoff-checks $(addprefix step-,$(SIGNOFF_STEPS))
signoff:
	@rm -f $(CHECKS)/*.result
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS))
	$(call signoff_summary,$(SIGNOFF_STEPS))

signoff-checks:
	@rm -f $(CHECKS)/*.result
	-@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) SIGNOFF_BUILT=1 $(addprefix step-,$(SIGNOFF_CHECK_STEPS))
	$(call signoff_summary,$(SIGNOFF_CHECK_STEPS))

# Levels, views and sign-off runs
step-snp_partition-gds:
	$(call step,snp_partition-gds,$(MAKE) --no-print-directory $(BLOCKS)/snp_partition/final.gds)
step-snp_partition-views: $(call after,snp_partition-gds)
	$(call step,snp_partition-views,$(MAKE) --no-print-directory $(luxor_snp_VIEWS) $(BLOCKS)/snp_partition/views/snp_partition.typ.lib)
step-luxor_snp-gds: $(call after,snp_partition-views)
	$(call step,luxor_snp-gds,$(MAKE) --no-print-directory $(BUILD)/luxor_snp/final.gds)
# The top's committed abstract (views/luxor_snp.lef) is compared with this
# one by the top's sign-off ([[rebuilt]])
step-luxor_snp-abstract: $(call after,luxor_snp-gds)
	$(call step,luxor_snp-abstract,$(MAKE) --no-print-directory $(HANDOFF)/luxor_snp.lef)
step-snp_partition-signoff: $(call after,snp_partition-gds)
	$(call signoff_step,snp_partition,-D build=$(BLOCKS))
step-luxor_snp-signoff: $(call after,luxor_snp-gds luxor_snp-abstract snp_partition-signoff)
	$(call signoff_step,luxor_snp,-D build=$(BUILD) -D blocks=$(BLOCKS))

# Scan flush through every chain of the final netlists, reset simulation
step-snp_partition-scan-flush: $(call after,snp_partition-gds)
	$(call step,snp_partition-scan-flush,THREADS=$(THREADS) scripts/scan_flush.sh snp_partition \
		$(BLOCKS)/snp_partition/final.odb $(CHECKS)/scan_flush.snp_partition)
step-luxor_snp-scan-flush: $(call after,luxor_snp-gds)
	$(call step,luxor_snp-scan-flush,THREADS=$(THREADS) scripts/scan_flush.sh luxor_snp \
		$(BUILD)/luxor_snp/final.odb $(BLOCKS)/snp_partition/final.odb $(CHECKS)/scan_flush.luxor_snp)
step-xcheck:
	$(call step,xcheck,OUT=$(CHECKS)/xcheck bash scripts/xcheck.sh)

# Flat timing in every mode at both corners, flat clock report
flat_runs = TOP_RUN=$(SIGNOFF_RUNS)/luxor_snp BLOCK_RUNS=$(SIGNOFF_RUNS)/snp_partition WORK=$(CHECKS)/flat
step-flat-timing: $(call after,snp_partition-signoff luxor_snp-signoff)
	$(call step,flat-timing,mkdir -p $(CHECKS)/flat; failed=""; \
		for mode in func shift mbist; do for corner in slow fast; do \
			$(flat_runs) MODE=$$mode CORNER=$$corner sta -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl \
				> $(CHECKS)/flat/flat_timing.$$mode.$$corner.log 2>&1 || failed="$$failed $$mode/$$corner"; \
			tail -n 4 $(CHECKS)/flat/flat_timing.$$mode.$$corner.log; \
		done; done; \
		[ -z "$$failed" ] || { echo "flat_timing: FAIL in$$failed"; false; })
step-clock-report: $(call after,snp_partition-signoff luxor_snp-signoff)
	$(call step,clock-report,$(flat_runs) WORK=$(CHECKS)/clock CORNER=slow sta -no_init -threads $(THREADS) -exit scripts/clock_report.tcl)

# Utilization, supply EM, clock trunks, floorplan and scan targets
step-snp_partition-utilization: $(call after,snp_partition-gds)
	$(call step,snp_partition-utilization,openroad -python scripts/utilization.py $(BLOCKS)/snp_partition/final.odb)
step-luxor_snp-utilization: $(call after,luxor_snp-gds)
	$(call step,luxor_snp-utilization,openroad -python scripts/utilization.py \
		$(BUILD)/luxor_snp/final.odb $(BLOCKS)/snp_partition/final.odb)
step-snp_partition-em-check: $(call after,snp_partition-signoff)
	$(call step,snp_partition-em-check,openroad -python scripts/em_check.py $(SIGNOFF_RUNS)/snp_partition)
step-luxor_snp-em-check: $(call after,luxor_snp-signoff)
	$(call step,luxor_snp-em-check,openroad -python scripts/em_check.py $(SIGNOFF_RUNS)/luxor_snp)
step-snp_partition-trunk-check: $(call after,snp_partition-signoff)
	$(call step,snp_partition-trunk-check,RUN=$(SIGNOFF_RUNS)/snp_partition \
		openroad -no_init -threads $(THREADS) -exit scripts/trunk_check.tcl)
step-luxor_snp-trunk-check: $(call after,luxor_snp-signoff)
	$(call step,luxor_snp-trunk-check,RUN=$(SIGNOFF_RUNS)/luxor_snp LIBS=$(BLOCKS)/snp_partition/views/snp_partition.typ.lib \
		openroad -no_init -threads $(THREADS) -exit scripts/trunk_check.tcl)
step-snp_partition-check-floorplan: $(call after,snp_partition-gds)
	$(call step,snp_partition-check-floorplan,$(call environment,snp_partition) DATABASE=$(BLOCKS)/snp_partition/final.odb \
		openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl)
# Antennas in the top's GDS, with the partitions' and memories' own metal
# and gates, the longest of the own scripts
step-luxor_snp-antenna-gds: $(call after,luxor_snp-gds)
	$(call step,luxor_snp-antenna-gds,THREADS=$(THREADS) scripts/antenna_gds.sh $(BUILD)/luxor_snp/final.gds luxor_snp \
		$(CHECKS)/antenna_gds.luxor_snp)
step-luxor_snp-check-floorplan: $(call after,luxor_snp-gds)
	$(call step,luxor_snp-check-floorplan,$(call environment,luxor_snp) DATABASE=$(BUILD)/luxor_snp/final.odb \
		openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl)

# Hand-off to chip integration, from the final databases of the top (BUILD)
# and the partition (BLOCKS) and from their sign-off runs (SIGNOFF_RUNS).
# The rules read the files that the final stage writes and never remake a
# stage, so a finished build is taken as it stands.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typ fast
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
HANDOFF_VIEWS := $(HANDOFF)/luxor_snp.gds $(HANDOFF)/luxor_snp.lef \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(HANDOFF)/luxor_snp.$(mode).$(corner).lib $(HANDOFF)/luxor_snp.$(mode).$(corner).sdc)) \
	$(HANDOFF)/luxor_snp.v $(HANDOFF)/snp_partition.v \
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level).$(corner).spef))
handoff_inputs := $(BUILD)/luxor_snp/final.def $(BLOCKS)/snp_partition/final.def flow/setup.tcl flow/handoff.tcl \
	$(foreach mode,$(HANDOFF_MODES),constraints/luxor_snp.$(mode).sdc)
handoff_session = mkdir -p $(HANDOFF); $(call environment,luxor_snp) HANDOFF=$(HANDOFF) \
	SIGNOFF_RUN=$(SIGNOFF_RUNS)/luxor_snp $(1) openroad -no_init -exit flow/handoff.tcl > $(2) 2>&1 \
	|| { rm -f $@; tail -20 $(2); exit 1; }

.PHONY: handoff handoff-views handoff-reports handoff-bist handoff-view-check
handoff: handoff-views handoff-reports handoff-bist
handoff-views: $(HANDOFF_VIEWS)

# Layout with the partitions merged in and the SRAMs by reference
$(HANDOFF)/luxor_snp.gds: $(BUILD)/luxor_snp/final.def $(BLOCKS)/snp_partition/final.def flow/handoff_gds.py
	mkdir -p $(@D)
	klayout -b -r flow/handoff_gds.py -rd layout_def=$(BUILD)/luxor_snp/final.def -rd top=luxor_snp \
		-rd lefs="$(call lef_files,luxor_snp)" -rd cells="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds" \
		-rd block_gds=$(BLOCKS)/snp_partition/final.gds -rd block=snp_partition \
		-rd macros="$(luxor_snp_MACROS) $(snp_partition_MACROS)" -rd top_gds=$(BUILD)/luxor_snp/final.gds \
		-rd out=$@ 2>&1 | grep -v "No mapping for layer" | tee $(HANDOFF)/luxor_snp.gds.log; \
		test $${PIPESTATUS[0]} -eq 0

$(HANDOFF)/luxor_snp.lef: $(handoff_inputs)
	$(call handoff_session,VIEW=lef,$(HANDOFF)/luxor_snp.lef.log)

# Timing model and boundary constraints of one mode at one corner (stem
# MODE.CORNER), each in a session of its own
$(HANDOFF)/luxor_snp.%.lib: $(handoff_inputs) $(SIGNOFF_RUNS)/luxor_snp/report.json $(HANDOFF)/luxor_snp.%.sdc
	$(call handoff_session,VIEW=lib MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)),$(HANDOFF)/luxor_snp.$*.lib.log)
$(HANDOFF)/luxor_snp.%.sdc: $(handoff_inputs) $(SIGNOFF_RUNS)/luxor_snp/report.json
	$(call handoff_session,VIEW=sdc MODE=$(word 1,$(subst ., ,$*)) CORNERS=$(word 2,$(subst ., ,$*)),$(HANDOFF)/luxor_snp.$*.sdc.log)

# Netlists, and the parasitics that sign-off extracted
$(HANDOFF)/luxor_snp.v: $(BUILD)/luxor_snp/final.v
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/snp_partition.v: $(BLOCKS)/snp_partition/final.v
	mkdir -p $(@D)
	cp $< $@
define handoff_spef
$(HANDOFF)/$(1).$(2).spef: $(SIGNOFF_RUNS)/$(1)/parasitics/$(handoff_corner_$(2)).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Hand-off reports in runs/, from the sign-off runs: supply and trunk EM,
# IR drop over both levels and the insertion delay at the clock pin. A
# check that finds a miss still writes its report, and the report says
# so; one that can't run leaves no verdict and stops the rule.
handoff_note = Generated by make handoff ($(1)) from the sign-off runs $(notdir $(SIGNOFF_RUNS))/luxor_snp and $(notdir $(SIGNOFF_RUNS))/snp_partition
handoff_verdict = grep -q '^$(1): \(PASS\|FAIL\)$$' $(2) || { echo "$(2): no verdict"; tail -20 $(3); exit 1; }
handoff-reports:
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/em.*.txt $(HANDOFF)/trunk.*.txt $(HANDOFF)/ir.txt
	for level in luxor_snp snp_partition; do \
		openroad -python scripts/em_check.py $(SIGNOFF_RUNS)/$$level --report $(HANDOFF)/em.$$level.txt \
			> $(HANDOFF)/em.$$level.log 2>&1; \
		$(call handoff_verdict,em_check,$(HANDOFF)/em.$$level.txt,$(HANDOFF)/em.$$level.log); \
	done
	RUN=$(SIGNOFF_RUNS)/luxor_snp LIBS=$(BLOCKS)/snp_partition/views/snp_partition.typ.lib REPORT=$(HANDOFF)/trunk.luxor_snp.txt \
		openroad -no_init -exit scripts/trunk_check.tcl > $(HANDOFF)/trunk.luxor_snp.log 2>&1; \
		$(call handoff_verdict,trunk_check,$(HANDOFF)/trunk.luxor_snp.txt,$(HANDOFF)/trunk.luxor_snp.log)
	RUN=$(SIGNOFF_RUNS)/snp_partition REPORT=$(HANDOFF)/trunk.snp_partition.txt \
		openroad -no_init -exit scripts/trunk_check.tcl > $(HANDOFF)/trunk.snp_partition.log 2>&1; \
		$(call handoff_verdict,trunk_check,$(HANDOFF)/trunk.snp_partition.txt,$(HANDOFF)/trunk.snp_partition.log)
	{ echo "$(call handoff_note,scripts/em_check.py --report and scripts/trunk_check.tcl with REPORT)"; \
		for part in em.luxor_snp em.snp_partition trunk.luxor_snp trunk.snp_partition; do \
			echo; cat $(HANDOFF)/$$part.txt; done; } > runs/handoff_supply_em.txt
	python3 scripts/ir_report.py $(SIGNOFF_RUNS)/luxor_snp $(SIGNOFF_RUNS)/snp_partition --report $(HANDOFF)/ir.txt \
		> $(HANDOFF)/ir.log 2>&1; $(call handoff_verdict,ir_report,$(HANDOFF)/ir.txt,$(HANDOFF)/ir.log)
	{ echo "$(call handoff_note,scripts/ir_report.py)"; echo; cat $(HANDOFF)/ir.txt; } > runs/handoff_ir_drop.txt
	rm -f $(BUILD)/flat/clock_report.slow.log $(BUILD)/flat/clock_report.fast.log
	-$(MAKE) --no-print-directory clock-report > $(HANDOFF)/clock_report.make.log 2>&1
	$(call handoff_verdict,clock_report,$(BUILD)/flat/clock_report.slow.log,$(HANDOFF)/clock_report.make.log)
	$(call handoff_verdict,clock_report,$(BUILD)/flat/clock_report.fast.log,$(HANDOFF)/clock_report.make.log)
	{ echo "$(call handoff_note,make clock-report: scripts/clock_report.tcl)"; echo; \
		grep -hv "^OpenSTA\|^Copyright\|^License\|^This is free\|^under certain\|^This program comes" $(BUILD)/flat/clock_report.slow.log $(BUILD)/flat/clock_report.fast.log; } \
		> runs/handoff_insertion_delay.txt
	grep -h "^[a-z_]*: \(PASS\|FAIL\)$$" runs/handoff_supply_em.txt runs/handoff_ir_drop.txt runs/handoff_insertion_delay.txt

# The README's picture of the whole block, metal left out
PICTURE ?= runs/luxor_snp_floorplan.png
.PHONY: layout-picture
layout-picture:
	test -f $(BUILD)/luxor_snp/final.gds
	klayout -zz -r flow/gds_image.py -rd gds=$(BUILD)/luxor_snp/final.gds -rd image=$(PICTURE) -rd width=1200 \
		-rd height=800 -rd style=floorplan -rd block=snp_partition -rd supply_pin_layer=134 -rd pin_size=12

# Memory BIST through the TAP in a gate simulation of both levels' final
# netlists together, where each unit's fail flag can be read, beside the
# sign-off runs' own BIST figures. The report is written whenever the
# script reaches a verdict, and a FAIL still stops the rule.
handoff-bist:
	mkdir -p $(HANDOFF)
	THREADS=$(THREADS) scripts/bist_gatesim.sh $(SIGNOFF_RUNS)/luxor_snp $(SIGNOFF_RUNS)/snp_partition \
		$(BUILD)/luxor_snp/final.odb $(BLOCKS)/snp_partition/final.odb $(HANDOFF)/bist 2>&1 \
		| tee $(HANDOFF)/bist.log; status=$${PIPESTATUS[0]}; \
		$(call handoff_verdict,bist_gatesim,$(HANDOFF)/bist/bist.txt,$(HANDOFF)/bist.log); \
		{ echo "$(call handoff_note,scripts/bist_gatesim.sh)"; echo; cat $(HANDOFF)/bist/bist.txt; } \
		> runs/handoff_bist.txt; \
		exit $$status

# The top's abstract and every model read back on their own, into an empty
# design, and each signal port timed on the boundary constraints beside
# the full netlist; the record fails on a port where a model is more than
# 1 ps optimistic, and on a session that stops
HANDOFF_SOURCE ?= the final databases
HANDOFF_RECORD ?= runs/handoff_views.txt
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
handoff-view-check: $(HANDOFF)/luxor_snp.lef $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF)/luxor_snp.$(pair).lib $(HANDOFF)/luxor_snp.$(pair).sdc)
	rm -f $(HANDOFF)/view_check.*.txt
	for pair in $(HANDOFF_PAIRS); do \
		HANDOFF=$(HANDOFF) MODE=$${pair%.*} CORNER=$${pair#*.} PORTS=$(HANDOFF)/view_check.$$pair.txt \
			REFERENCE=$(HANDOFF)/luxor_snp.$$pair.sdc.log \
			openroad -no_init -threads $(THREADS) -exit scripts/view_check.tcl > $(HANDOFF)/view_check.$$pair.log 2>&1; \
		tail -n 1 $(HANDOFF)/view_check.$$pair.log; \
	done
	PARTS="$(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF)/view_check.$(pair).txt)" RECORD=$(HANDOFF_RECORD) \
		SOURCE="$(HANDOFF_SOURCE)" tclsh scripts/view_check.tcl
