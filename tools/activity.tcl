# Activity options of the router

# Read a window of a dump, with each net's signal on every pin of the net
proc dump_window {begin end} {
    list -nets -begin_time $begin -end_time $end
}
