# Verilog netlist of a layout's DEF, for the structural and simulation checks
foreach name {DEF MACRO_LEFS NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL def_netlist: $name is not set"
        exit 2
    }
}
if {![file readable $::env(DEF)]} {
    puts "FAIL def_netlist: $::env(DEF) does not exist"
    exit 2
}

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Physical cells carry no logic and have no simulation model of their own here
write_verilog -remove_cells {sky130_fd_sc_hd__tap* sky130_fd_sc_hd__fill* sky130_fd_sc_hd__decap* sky130_ef_sc_hd__decap* sky130_fd_sc_hd__tapvpwrvgnd*} $::env(NETLIST)
