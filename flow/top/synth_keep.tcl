# ==========================================================================
# synth_keep.tcl  Keep the top's repeated reset registers apart
# ==========================================================================

# The reset stages are written once for each column and marked keep, so
# that no register drives the whole die. Each copy set is one multi-bit
# register after elaboration, whose equal bits later passes would merge
# into one flop, so the kept registers are split into their bits here.
splitcells a:keep {t:$dff} %i
