# Options that the layout tool adds to OpenROAD's commands. The tool's make include names them in the
# environment, and a stage leaves an option out where its variable is unset or empty.
proc tool_option {name args} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return {}
    }
    return [concat $::env($name) $args]
}
