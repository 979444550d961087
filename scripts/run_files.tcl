# File lists of a sign-off run
# The run names its LEF and Liberty files in the scripts that it wrote for its layout export and its timer,
# and its Liberty may be patched copies inside the run folder, so they are taken from there.
proc run_list {file variable} {
    set script [open $file]
    set text [read $script]
    close $script
    if {![regexp "set ::so::$variable \\\[list (\[^\]\]*)\\\]" $text -> files] || ![llength $files]} {
        error "$file names no $variable"
    }
    return $files
}
