# Undated digest of the release 1.0 top's GDS
# The GDS of run release_1_0e (manifest sha256 fc0d23fa76e51500...) with
# the dates of its BGNLIB and BGNSTR records zeroed, as eco/check_start.py
# reads it. Written once from that file by eco/check_start.py's
# undated_gds_digest; a rebuild from the same database streams the same
# records with other dates.
undated_sha256 2fb1d7a633b885c055fa51be97eb48fa067ccfbf099803efe4c8ecf8d29297c4
