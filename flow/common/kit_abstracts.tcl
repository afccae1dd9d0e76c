# Kit abstracts

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Read technology and cell abstracts
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $kit_dir/lef/$macro.lef
}

