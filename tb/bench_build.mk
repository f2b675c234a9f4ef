# The runs spend their time in the design's modules, which build at -O1.
OPT_FAST = -O1
OPT_SLOW = -O0

# The bench's own module is one function of several MB, whose build at -O1
# takes about a minute and saves little run time. It stays at -O0, without the
# precompiled header of the -O1 objects.
$(VM_PREFIX)_$(BENCH_TOP)__%.o: OPT_FAST = -O0
$(VM_PREFIX)_$(BENCH_TOP)__%.o: VK_PCH_I_FAST =
