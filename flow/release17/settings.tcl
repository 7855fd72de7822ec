# release 1.7 is laid out by release 1.6's settings, with a listing of its own
set scan_listing doc/scan_chains_1_7.rst
