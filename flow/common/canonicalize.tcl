# ----------------------------------------------------------------------------
# canonicalize.tcl    Clock gates and black boxes before synthesis
# ----------------------------------------------------------------------------

# ============================================================================
# Clock gates
# ============================================================================

# The SystemVerilog frontend gives each instance's module its own name
# (acl_clock_gate$PATH), so the types are brought back to one name first.
# Every instance then becomes ICGx1, with the test enable on SE.
chtype -set acl_clock_gate t:acl_clock_gate*
techmap -map $::env(CLOCK_GATE_MAP)
select -assert-none t:acl_clock_gate*

# ============================================================================
# Black boxes
# ============================================================================

# The frontend copies a black box's parameters, generate variables among
# them, onto its instances. They are dropped, because the partition is
# instantiated without overrides and the netlist reader takes none.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) {
        set text [tee -q -s result.string dump t:$module]
        foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $text] {
            setparam -unset $name t:$module
        }
    }
}
