# Synthesis for the LFE5U-85F
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)

# The vendor cell declarations are read in place so that cell parameters survive.
# The hierarchy is kept through elaboration so that the units below can be mapped
# one at a time.
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -D SYNTHESIS --keep-hierarchy --top $top $cells_bb {*}$::env(RTL_SRC)
hierarchy -top $top

# Registers named *_replica are copies of one signal for far-apart destinations,
# so they are kept apart rather than merged into one
yosys proc
setattr -set keep 1 w:*_replica {%ci1:+[Q]} w:*_replica %d

# Each core_clk unit and the register bank is mapped to LUTs on its own. ABC maps
# a module for its slowest path and then trades depth for area on every other
# path up to that delay, so in one flat module the logic of every unit was let
# grow to the depth of the slowest path of the design (14 LUTs on core_clk).
# Mapped on their own, the units keep their own depth; the rest of the design
# (top level, PHYs, small modules) is flattened and mapped together as before.
set units {link_layer link_rx link_tx cpl_port cpl_tracker cpl_merge cpl_rob
           decode_queues cpl_arbiter reg_core reg_bank}
foreach unit $units {
    if {[catch {select -assert-min 1 ${unit}\$*}]} {
        error "synth: no module of unit $unit"
    }
    setattr -mod -set keep_hierarchy 1 ${unit}\$*
}

synth_ecp5 -nowidelut -top $top

# The mapped units are flattened into one netlist with the usual cell names
setattr -mod -unset keep_hierarchy *
flatten
delete t:\$scopeinfo
hierarchy -top $top
opt_clean
select -assert-count 0 t:\$scopeinfo
write_json $out/$top.json
tee -q -o $out/stat.txt stat -width
