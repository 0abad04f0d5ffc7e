# A hold check on the counter SRAMs 40% beyond their Liberty, which the
# partition's thinnest SRAM input cannot meet
set_timing_derate -early 1.40 -cell_check [get_lib_cells */fakeregfile_128x64]
