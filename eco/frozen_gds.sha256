# Release 1.1's GDS of both levels from so13, hashed by flow/scripts/gds_digest.py.
a8f400e6ad1510f23139fc85e12fdcf58e1495a44a6f535347a011e87b319d30  dorado_chan
d5bfccd712383e5f1ba1f6a71fc18f703f478b6adfbeef2b93ecbf96118c3a74  dorado_exc
