# Counter SRAM checks as Release 1.0 timed them, without the check derate
set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeregfile_128x64]
