# ----------------------------------------------------------------------------
# env.tcl    settings that make passes to a script
# ----------------------------------------------------------------------------

proc env_value {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}
