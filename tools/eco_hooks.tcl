# REPAIR IN PLACE
# laypnr's timing repair also moves cells off sagging rails and along late
# paths. An ECO must leave every released cell where it is, so its repairs
# run with -skip_cell_moves, an option of laypnr's own.
proc repair_timing_in_place {args} {
    repair_timing -skip_cell_moves {*}$args
}
