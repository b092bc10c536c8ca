# Spares that the patch leaves alone.
# Its output pin and its island's tie net gave an end-of-line fault on M2 after the changed-net route on R16, at
# every seed tried (1 to 3), so the patch takes another NOR2.
spare_center_03_nor2_1
