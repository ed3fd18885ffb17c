# Synthesis for the LFE5U-85F
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)

# The vendor cell declarations are read in place so that cell parameters survive
set cells_bb [exec yosys-config --datdir]/ecp5/cells_bb.v
read_slang -D SYNTHESIS --top $top $cells_bb {*}$::env(RTL_SRC)
hierarchy -top $top

# Registers named *_replica are copies of one signal for far-apart destinations,
# so they are kept apart rather than merged into one
yosys proc
setattr -set keep 1 w:*_replica {%ci1:+[Q]} w:*_replica %d

synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat -width
