# Wide wires in the extraction

source flow/settings.tcl
set def_file $::env(CASE_DEF)
set out $::env(CASE_OUT)
set script tests/cases/correlation/wide_wires.py

# work out the feeder's ohms and narrow its wires
# The rule is dropped from the DEF text, because the routed wire keeps the rule it was read with in OpenDB.
puts "wide_wires: reading $def_file"
exec python3 $script narrow --def $def_file --tech-lef $tech_lef --rules $platform_dir/rcx_patterns.rules \
    --extract-script flow/extract.tcl --hand $out/hand.tsv --narrow-def $out/least.def >@ stdout 2>@ stderr

# extract both layouts as the flow does
foreach {label layout} [list wide $def_file least $out/least.def] {
    puts "wide_wires: extracting $layout, log in $out/$label.log"
    set ::env(EXTRACT_DEF) $layout
    set ::env(EXTRACT_SPEF) $out/$label.spef
    file delete $out/$label.spef
    exec [info nameofexecutable] -threads 4 -no_init -exit flow/extract.tcl >& $out/$label.log
    if {![file exists $out/$label.spef]} {
        puts "wide_wires: FAIL no $out/$label.spef"
        exit 1
    }
}

# compare the nets
exec python3 $script compare --hand $out/hand.tsv --wide-spef $out/wide.spef --narrow-spef $out/least.spef \
    >@ stdout 2>@ stderr
