# Spine of the signed-off block
set SPINE_AREA {0.000 64.096 378.702 196.096}
