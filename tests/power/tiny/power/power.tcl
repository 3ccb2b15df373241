# Hand-made for tests/power/run.sh: the power check's two lines that name the power folder and the Liberty views.
set ::so::here "/var/cache/mts-build/signoff/tiny/power"
set ::so::libs [list "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz" "/var/cache/mts-build/signoff/tiny/power/macro0.lib" "/var/cache/mts-build/signoff/tiny/power/macro1.lib"]
