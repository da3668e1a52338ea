# ==========================================================================
# scan_stitch.tcl  Scan chains 32 and 33 through the top registers
# ==========================================================================

# The slice's script stitches every chain whose scan ports the RTL leaves
# open. At the top these are chains 32 and 33, since scan_in and scan_out
# of chains 0 to 31 are wired to the slices in the RTL. The first reset
# register is followed in its chain by one of the registers that it feeds.
# Registers above the slices' top edge (the north band) are threaded into a
# chain apart from the south band's lanes.
source $::env(PROJECT_ROOT)/flow/top/top_lib.tcl
set ::scan_apart_above [top_slice_top [ord::get_db_block] scan_stitch 746]
source $::env(PROJECT_ROOT)/flow/slice/scan_stitch.tcl
