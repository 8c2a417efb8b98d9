# Tool commands for synthesis, layout and the equivalence check

THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# Synthesis: NETLIST STAGES SEG_ENTRIES RTL...
SYNTHESIS = $(PIN) env THREADS=$(THREADS) gatesyn tools/synth.tcl

# Layout: one script of OpenROAD commands
LAYOUT = $(PIN) laypnr -threads $(THREADS) -no_splash -exit

# Equivalence reference: REFERENCE SEG_ENTRIES RTL...
define REFERENCE
$(PIN) gatesyn ref --top amf -G SEG_ENTRIES=$(2) --remove-port scan_out \
  --lib $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --lib $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  --findings $(1).findings -o $(1) $(3)
endef

# Equivalence job file in FOLDER, on in/reference.v, in/reference.v.boxes,
# in/netlist.v and the synthesis stages in in/stages, with the claim CLAIM
# (quoted job lines; by default free registers, compared after the reset).
# The job must run in the real folder, with its inputs one folder below.
define EQUIVALENCE_FILE
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: amf" \
  "verilog_design2_top: amf" \
  "liberty_files: ['$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib', '$(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib']" \
  $(if $(2),$(2),"mode: replace") \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, ring_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: report.json" \
  "log_file: equivalence.log" > $(1)/job.yaml
endef

# The job: FOLDER CLAIM. Only exit 0 passes.
define EQUIVALENCE_JOB
$(call EQUIVALENCE_FILE,$(1),$(2))
cd $(1) && $(PIN) eqcheck --config job.yaml
endef

# The claim for a final netlist: register by register, with each cloned clock
# gate taken as a copy of its original
FINAL_CLAIM = "registers: paired" "cloned_gates: allow"

# The job on a damaged netlist, which must end without a proof: exit 1 (not
# equivalent) or 2 (no answer) is the refusal asked for; a pass, a refused
# input or a job that could not run fails
define EQUIVALENCE_REFUSED
$(call EQUIVALENCE_FILE,$(1),$(2))
cd $(1) && status=0 && { $(PIN) eqcheck --config job.yaml || status=$$?; } \
  && echo "equivalence exit $$status" && { [ $$status = 1 ] || [ $$status = 2 ]; }
endef

# Simulation of a testbench: SIMULATE TOP FILES PLUSARGS. Timing checks and
# paths are off. The run has four states, so every flip-flop starts unknown.
SIM_THREADS ?= 4
define SIMULATE
$(PIN) poppy sim --threads $(SIM_THREADS) -nospecify --top $(1) $(2) $(3)
endef

# Simulation of a bench on the RTL: SIMULATE_RTL TOP FILES DEFINES. Sources
# without a timescale are taken at 1 ns / 1 ps.
define SIMULATE_RTL
$(PIN) poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps $(foreach name,$(3),+define+$(name)) --top $(1) $(2)
endef
