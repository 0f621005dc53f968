# Gostyn-ECC 1.25 GHz grade: clock tree and repair settings on top of release 1.0's
