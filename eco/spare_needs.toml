# Cells that the over-count change takes from the frozen partition
# The gate counts are the hand mapping of the change into the spare mix
# beside the merge logic (specification, Size of the change).

[[group]]
prefix = "u_coalesce_merge_spare"
cells = { NAND2 = 7, NOR2 = 8, INV = 2, AOI22 = 3, OAI22 = 4, AND2 = 1, OR2 = 4 }

[[kept]]
pattern = "u_fire_output/g_slot[[]*[]].u_code_high.u_flop"
count = 8

[[kept]]
pattern = "u_fire_output/u_port_code_high.u_flop"
count = 1
