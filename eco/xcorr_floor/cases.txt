# Test cases that the patched model writes anew, each with the testbench run that plays it
zero_search +test=straddle
