# Full rebuild and sign-off of every level, outside CI; it takes hours and its failures are the next work.
.PHONY: signoff signoff-rmg_top
signoff:
	-$(MAKE) signoff-rmg_port
	-$(MAKE) checks LEVEL=rmg_port CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full
	-$(MAKE) signoff-rmg_top
	-$(MAKE) checks LEVEL=rmg_top CHECK_PORT_SIGNOFF=build/signoff/rmg_port_full CHECK_TOP_SIGNOFF=build/signoff/rmg_top_full
	$(MAKE) checks-selftest
	@grep -h '^SIGNOFF' build/signoff/rmg_port_full.log build/signoff/rmg_top_full.log

# The top's level check reads the port's whole run, so the port is signed off first.
signoff-rmg_top: backend-rmg_top
	signoff run signoff/rmg_top.toml -j $(rmg_top_THREADS) --out build/signoff/rmg_top_full > build/signoff/rmg_top_full.log 2>&1; \
	  tail -3 build/signoff/rmg_top_full.log
