# FROZEN OUTLINE
# The L as frozen at RTL freeze (174,155 um2 in its bounding box), first derived from the
# lane's outline and the synthesized areas of the top's units (run T5). The notch is 40.176 um
# wide and 725.760 um high, the north arm 54.0 um high and the spine 37.152 um wide.
export DIE_AREA  = 40.176 0.000 223.344 0.000 223.344 779.760 0.000 779.760 0.000 725.760 40.176 725.760
export CORE_AREA = 42.336 2.160 221.184 2.160 221.184 777.600 2.160 777.600 2.160 727.920 42.336 727.920

export PFB_NOTCH_X       = 40.176
export PFB_NOTCH_Y       = 725.760
export PFB_SPINE_WIDTH   = 37.152
export PFB_LANE_GAP      = 4.320
export PFB_SPINE_CHANNEL = 8.640
export PFB_EAST_STRIP    = 6.480
export PFB_GRID_X        = 0.432
export PFB_GRID_Y        = 2.160
