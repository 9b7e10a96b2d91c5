# The tile enters as a block without parameters: the hardened tile is placed as built.
yosys setparam -unset ANGLES_PER_TILE -unset ANGLE_BITS -unset BINS -unset GROUPS -unset GROUP_BINS -unset i t:hough_tile
