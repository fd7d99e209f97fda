# Failure list and unit conversion shared by the floorplan checks

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}
