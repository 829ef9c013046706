# Pin and macro tables

# Keep the including Makefile's default goal, wherever this file is included
tables_goal := $(.DEFAULT_GOAL)

# Both tables come from the layouts in the build folder and from the power reports that make signoff
# writes there. TABLE_RUN names the run record of that make call, such as a release run.
TABLE_RUN ?=
TABLE_LAYOUT ?= frozen layout
TABLE_LAYOUT_RUN ?= $(TABLE_RUN)
TABLE_POWER_RUN ?= $(TABLE_RUN)
TABLE_DEF ?= $(or $(FLOW),build/flow)/6_final.def
TABLE_SKEW_FAST ?= $(or $(FLOW),build/flow)/skew_fast.log
TABLE_SKEW_SLOW ?= $(or $(FLOW),build/flow)/skew_slow.log
TABLE_POWER ?= build/signoff/ltm/power/instances.tsv
TABLE_LEFS ?= $(CELL_LEFS) $(MACRO_LEFS)
TABLE_LIMITS ?= signoff/ltm.limits.toml
TABLE_DIR ?= doc
TABLE_SUFFIX ?=

# Late-kit ECO layout, with the power report of the sign-off run of the ECO configuration
TABLE_ECO_DIR ?= build/eco
TABLE_ECO_DEF ?= $(TABLE_ECO_DIR)/eco.def
TABLE_ECO_SKEW_FAST ?= $(TABLE_ECO_DIR)/skew_fast.log
TABLE_ECO_SKEW_SLOW ?= $(TABLE_ECO_DIR)/skew_slow.log
TABLE_ECO_POWER ?= build/signoff/ltm_eco/power/instances.tsv
TABLE_ECO_LAYOUT_RUN ?= $(TABLE_RUN)
TABLE_ECO_POWER_RUN ?= $(TABLE_RUN)

.PHONY: tables tables-eco

# Check the scripts on bad inputs, then write both tables
# The scripts check their own inputs, so the tables are written on every call and no flow stage is remade.
define write_tables
	@[ -n "$(TABLE_LAYOUT_RUN)" ] && [ -n "$(TABLE_POWER_RUN)" ] \
	    || { echo "tables: give TABLE_RUN, the run record of the make call that built the layouts and signed them off"; exit 1; }
	python3 tests/cases/tables_bad.py
	@mkdir -p $(TABLE_DIR)
	python3 flow/pin_table.py --def $(TABLE_DEF) --layout '$(TABLE_LAYOUT)' --layout-run '$(TABLE_LAYOUT_RUN)' \
	    --out $(TABLE_DIR)/pins$(TABLE_SUFFIX).rst
	python3 flow/macro_table.py --def $(TABLE_DEF) --lef $(TABLE_LEFS) \
	    --skew-fast $(TABLE_SKEW_FAST) --skew-slow $(TABLE_SKEW_SLOW) --power $(TABLE_POWER) --limits $(TABLE_LIMITS) \
	    --layout '$(TABLE_LAYOUT)' --layout-run '$(TABLE_LAYOUT_RUN)' --power-run '$(TABLE_POWER_RUN)' \
	    --out $(TABLE_DIR)/macros$(TABLE_SUFFIX).rst
endef

tables:
	$(write_tables)

tables-eco: TABLE_LAYOUT = late-kit ECO layout
tables-eco: TABLE_SUFFIX = _eco
tables-eco: TABLE_DEF = $(TABLE_ECO_DEF)
tables-eco: TABLE_SKEW_FAST = $(TABLE_ECO_SKEW_FAST)
tables-eco: TABLE_SKEW_SLOW = $(TABLE_ECO_SKEW_SLOW)
tables-eco: TABLE_POWER = $(TABLE_ECO_POWER)
tables-eco: TABLE_LAYOUT_RUN = $(TABLE_ECO_LAYOUT_RUN)
tables-eco: TABLE_POWER_RUN = $(TABLE_ECO_POWER_RUN)
tables-eco:
	$(write_tables)

.DEFAULT_GOAL := $(tables_goal)
