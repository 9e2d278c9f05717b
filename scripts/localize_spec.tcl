# Patched RTL as flat Yosys gates, the specification side of the extra-connection localization
yosys -import

# cells and SRAMs as black boxes, from the typical corner's libraries
foreach library $::env(LPC_LIBERTY_TYP) {
  read_liberty -lib $library
}

# the flow's front end
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $::env(LOCALIZE_TOP) \
  {*}$::env(LOCALIZE_RTL)
setattr -unset init

synth -flatten -top $::env(LOCALIZE_TOP)

# Registers are named after the wires that they drive, as the flow names them, and no wire is
# purged, so a register that the flow names after a module port still carries that name. Tcl's
# own rename hides the Yosys command of that name.
yosys rename -wire
write_json $::env(LOCALIZE_SPEC)
stat
