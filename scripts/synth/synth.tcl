# Synthesis for the LFE5U-85F
yosys -import

set top $::env(TOP)
set out $::env(OUT_DIR)

read_slang -D SYNTHESIS --top $top {*}$::env(RTL_SRC)
hierarchy -top $top

synth_ecp5 -nowidelut -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat -width
