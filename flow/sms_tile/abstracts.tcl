# Views of the hardened partition and the SRAMs
set sram_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeregfile_64x64.lef]
set sram_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# Partition abstract: its LEF and its functional Liberty at each corner
set port_abstract build/sms_port/abstract
set port_lef $port_abstract/sms_port.lef
set macro_libs {}
if {[file exists $port_lef]} {
  foreach corner $corner_names {
    dict set macro_libs $corner [list $port_abstract/sms_port_func_$corner.lib]
  }
} else {
  # Until the partition is built, an outline stands in, with no timing view
  set port_lef $build_dir/sms_port_outline.lef
  foreach corner $corner_names {
    dict set macro_libs $corner {}
  }
  puts "abstracts: $port_abstract/sms_port.lef not built, using the outline $port_lef without timing"
}
foreach corner $corner_names {
  dict lappend macro_libs $corner {*}$sram_libs
}

set extra_lefs [concat $sram_lefs [list $port_lef]]
set extra_libs $macro_libs

# Partition size from its LEF
set lef_file [open $port_lef]
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef_file] -> port_width port_height]} {
  error "abstracts: no SIZE in $port_lef"
}
close $lef_file
