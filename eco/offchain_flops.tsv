# Flip-flops of the release 1.3 top that no scan chain holds: the spare flops
# that the metal-only ECO uses, whose scan-less cells can't join a chain
# without more spare muxes in each chain's path
spare_c09_dfrbp0	bank 0 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c25_dfrbp0	bank 1 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c43_dfrbp0	bank 2 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c61_dfrbp0	bank 3 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c06_dfrbp0	bank 4 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c26_dfrbp0	bank 5 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c44_dfrbp0	bank 6 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c60_dfrbp0	bank 7 clip flag (sum_clip), a spare dfrbp_1 without scan pins
spare_c36_dfrbp0	STICKY.clip (sticky_clip), a spare dfrbp_1 without scan pins
