set top denc_slice
set clock_period 937
set vt_flavors {L R SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set hard_blocks {denc_engine}

# the engine's sources are read for its ports, so its bank macro is known here too
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram7_128x64}
set max_slvt_share 0.35
