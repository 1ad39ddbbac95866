# Checksums of run 21's final DEF and netlists (the 1.2 release build), written by sha256sum.
# make check-base holds the rebuilt 1.2 layout to them.
2ce53359a159cdb50b1c360a340acb9412000e59817e723bdba7c53293204d40  build/fwt/synth/fwt.v
6aa56e0336bc4e85ffb033e81ccd56133f337e275c8e13f5bb2763c4f619cead  build/fwt/final/fwt.def
1dd947b877f75038227c8d97942d9d5310daa41b57db2e5262895a227890579b  build/fwt/final/fwt.v
