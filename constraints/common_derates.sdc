# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TYPICAL-ONLY SRAM VIEWS
# The fakeram and fakeregfile views exist only at the typical corner, so their
# delays get 10% each way and their setup and hold checks are stretched by 10%.
foreach macro [get_lib_cells -quiet {*/fakeram* */fakeregfile*}] {
  set_timing_derate -cell_delay -early 0.90 $macro
  set_timing_derate -cell_delay -late 1.10 $macro
  set_timing_derate -cell_check -early 1.10 $macro
  set_timing_derate -cell_check -late 1.10 $macro
}
