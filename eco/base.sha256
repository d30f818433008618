# SHA-256 of the final DEF of release 1.3 (layout L7b, commit 47c480b), as its
# release run S11 built it; made with sha256sum < build/final/fmb.def
090c28d0f8c7260185a543cb830d1ad18e442c768a33840e7d197203fd7863b8  fmb.def
