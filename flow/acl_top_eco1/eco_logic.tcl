# ----------------------------------------------------------------------------
# eco_logic.tcl    Yosys mapping of the change's added logic
# ----------------------------------------------------------------------------
# Same cell choice as the top's synthesis: LVT and RVT, no SLVT, no x1p or
# xp sizes; flops are instantiated in the source.

yosys -import

set libraries $::env(ECO_LIBS)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF* *_ASAP7_75t_SL}

foreach library $libraries {
    read_liberty -lib $library
}
read_verilog -sv flow/acl_top_eco1/eco_logic.v
hierarchy -check -top acl_top_eco1_logic
synth -top acl_top_eco1_logic -flatten

# Gates for the slow corner at the core period, with the flow's speed
# script, since the stock one kept the counter's carry a ripple chain
set arguments {}
foreach library $libraries {
    lappend arguments -liberty $library
}
foreach cell $dont_use {
    lappend arguments -dont_use $cell
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$arguments -D 941
opt_clean -purge
set liberty_arguments {}
foreach library $libraries {
    lappend liberty_arguments -liberty $library
}
stat {*}$liberty_arguments
check -assert
write_json $::env(ECO_OUT)
write_verilog -noattr [file rootname $::env(ECO_OUT)].v
