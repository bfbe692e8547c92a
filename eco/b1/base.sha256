# Release 4.0's final layout as released (run b0-1), written by scripts/checksums.py. The GDS sum leaves
# out the time stamps of its stream.
760141d324f94a06010d34ca396cd253cf695c6082a35121e2e395a1aa34bb17  build/giraffine_dms_b0/7_eco.odb
b7ce8307b083f556b5e138f2460821ac162598efe7f96d1f343b70389086e23e  build/giraffine_dms_b0/7_eco.def
82f5af0c65eb8ebeea1c513a0c19e872d5bc90275335e6aa109689cb10fa719f  build/giraffine_dms_b0/7_eco.gds  gds-content
