# release 1.6 is laid out by release 1.5's settings, with a listing of its own
set scan_listing doc/scan_chains_1_6.rst
