# Timing report options of the router

# Name the corner of a path search or path report
proc at_corner {corner} {
    list -corner $corner
}
