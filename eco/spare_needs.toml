# Cells that the over-count change takes from the frozen partition
# The counts are those of flow/sdu_bank/eco.tcl, which maps the change into
# the spare group beside the merge logic (specification, Size of the change).

[[group]]
prefix = "u_coalesce_merge_spare"
cells = { NAND2 = 8, NOR2 = 8, INV = 2, AOI22 = 4, OAI22 = 4, AND2 = 2, OR2 = 3, BUF = 1 }

[[kept]]
pattern = "u_fire_output/g_slot[[]*[]].u_code_high.u_flop"
count = 8

[[kept]]
pattern = "u_fire_output/u_port_code_high.u_flop"
count = 1
