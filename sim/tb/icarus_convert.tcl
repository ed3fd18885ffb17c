# RTL to plain Verilog for the four-state run, primitives kept as instances of sim/models
yosys -import

set top $::env(TOP)
set models $::env(MODELS)

# The primitives stay black boxes, so that Icarus runs our models of them
set blackboxes {}
set primitives {}
foreach path $models {
  set name [file rootname [file tail $path]]
  lappend primitives $name
  lappend blackboxes --blackboxed-module $name
}

read_slang {*}$blackboxes --top $top {*}$models {*}$::env(RTL_SRC)
hierarchy -top $top
yosys proc
opt_clean

# Cells that write_verilog has no expression for
bmuxmap
demuxmap
bwmuxmap

# A black box carries every parameter of its model, local ones too, which Icarus refuses
foreach path $models {
  set name [file rootname [file tail $path]]
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach {match local} [regexp -all -inline {localparam\s+(?:\w+\s+)?(\w+)\s*=} $text] {
    setparam -unset $local t:$name
  }
}

write_verilog -noattr $::env(OUT)
