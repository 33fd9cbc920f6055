# ----------------------------------------------------------------------------
# eco_logic.tcl    Maps an ECO's added logic to the kit's cells
# ----------------------------------------------------------------------------
# Usage, from the project's root:
#   yosys -q -c flow/common/eco_logic.tcl -l LOG
# with ECO_LOGIC_SOURCE (the added logic's Verilog), ECO_LOGIC_TOP (its
# module), ECO_LIBS, ABC_CLOCK_PERIOD_IN_PS, FLOW_HOME and ECO_OUT (the
# JSON netlist, with a Verilog copy beside it) set. Release 1.1 took the
# slow corner's LVT and RVT libraries of the top's cell groups:
#   ECO_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
#                $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT,$(group)_$(vt)_SS_nldm_*.lib*))))))
# The cell choice is the top's synthesis choice: LVT and RVT, no SLVT, no
# x1p or xp sizes. Flops are instantiated in the source, so none is
# mapped here.

yosys -import

foreach name {ECO_LOGIC_SOURCE ECO_LOGIC_TOP ECO_LIBS ABC_CLOCK_PERIOD_IN_PS ECO_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_logic: $name is not set"
    }
}
set netlist [file rootname $::env(ECO_OUT)].v
if {[file normalize $netlist] eq [file normalize $::env(ECO_LOGIC_SOURCE)]} {
    error "eco_logic: the Verilog netlist $netlist would overwrite the source"
}
set libraries $::env(ECO_LIBS)
set top       $::env(ECO_LOGIC_TOP)
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* *_ASAP7_75t_SL}

# Libraries and source
foreach library $libraries {
    read_liberty -lib $library
}
read_verilog -sv $::env(ECO_LOGIC_SOURCE)
hierarchy -check -top $top
synth -top $top -flatten

# Gates for the slow corner at the core period, with the flow's speed
# script, since the stock one kept a counter's carry a ripple chain
set arguments {}
foreach library $libraries {
    lappend arguments -liberty $library
}
foreach cell $dont_use {
    lappend arguments -dont_use $cell
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$arguments -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge

# Netlist
set liberty_arguments {}
foreach library $libraries {
    lappend liberty_arguments -liberty $library
}
stat {*}$liberty_arguments
check -assert
write_json $::env(ECO_OUT)
write_verilog -noattr $netlist
