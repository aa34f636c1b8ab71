source flow/settings.tcl
source flow/lib.tcl

read_db $::env(IN_DB)
set stage [file rootname $::env(IN_DB)]
read_spef $stage.spef

# The shift constraints as the timer resolves them on this layout, so that
# the port budgets keep the reference pin chosen here.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
write_sdc [file join $::env(HANDOFF_DIR) ${top}_shift.sdc]
