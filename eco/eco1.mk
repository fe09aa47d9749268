# release 1.2: the base's RTL and bench with the ECO's patches, in a copy that the ECO's sign-off reads
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_RTL_FILES := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SIGNOFF_CONFIG := signoff/maluku_l1d_eco1.toml
ECO1_SOURCES = design.json $(RTL_FILES) $(sort $(wildcard rtl/models/*.sv tb/*)) $(ECO1_PATCHES)
ECO1_SOURCE_STAMP := $(BUILD)/stamps/eco1_source.sha256

.PHONY: eco1-source signoff-ci-eco1

eco1-source: $(ECO1_DESIGN)

$(ECO1_SOURCE_STAMP): FORCE
	$(call content_stamp,$@,$(ECO1_SOURCES),$(ECO1_SRC))

# every hunk must apply as it stands; design.json's paths into rtl/ and tb/ move into the copy
$(ECO1_DESIGN): $(ECO1_SOURCE_STAMP)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 -d $(ECO1_SRC) --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -E 's#"(rtl|tb)/#"$(ECO1_SRC)/\1/#g' design.json > $@
	! grep -q '"rtl/\|"tb/' $@

# the bench on the patched copy, on every landing
signoff-ci-eco1: macro-views $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-eco1

# the bench on the patched copy at 4, 6 and 8 line buffers, each from a copy of its RTL with that default
ECO1_TB := $(ECO1_DIR)/tb
ECO1_TB_FILES = $(ECO1_SRC)/tb/l1d_model.sv $(ECO1_SRC)/tb/l1d_tb.sv

.PHONY: bench-eco1 bench-eco1-sizes

$(ECO1_TB)/size%/sim: $(ECO1_DESIGN) $(wildcard rtl/models/*.sv)
	@rm -rf $(ECO1_TB)/size$*/rtl
	@mkdir -p $(ECO1_TB)/size$*/rtl
	@cp $(ECO1_RTL_FILES) $(ECO1_TB)/size$*/rtl/
	@sed -i 's/parameter int LINE_BUFFERS = [0-9]*/parameter int LINE_BUFFERS = $*/' $(ECO1_TB)/size$*/rtl/maluku_l1d.sv
	@grep -q 'parameter int LINE_BUFFERS = $*' $(ECO1_TB)/size$*/rtl/maluku_l1d.sv
	$(TB_VERILATOR) -Mdir $(ECO1_TB)/size$*/obj -o ../sim $(addprefix $(ECO1_TB)/size$*/rtl/,$(notdir $(RTL_FILES))) \
		$(TB_MODELS) $(ECO1_TB_FILES) > $(ECO1_TB)/size$*/build.log 2>&1 || (tail -n 30 $(ECO1_TB)/size$*/build.log; exit 1)

bench-eco1: $(ECO1_TB)/size4/sim
	$(call tb_run_all,$(ECO1_TB)/size4)

bench-eco1-sizes: $(ECO1_TB)/size6/sim $(ECO1_TB)/size8/sim
	@fail=0; for size in 6 8; do \
		echo "LINE_BUFFERS $$size"; \
		$(MAKE) --no-print-directory tb-runs TB_RUN_DIR=$(ECO1_TB)/size$$size || fail=1; \
	done; exit $$fail
