# Sign-off of both levels

.PHONY: signoff signoff-part signoff-top

# Rebuild both levels, judge them and run the project's checks
# The top's levels check reads the partition's verdict, so the partition's
# run comes first. Each run keeps the command's default folder. Under
# make -j the top's layout and the partition's checks run beside the
# partition's sign-off, and the checks wait for the layouts they read.
signoff: signoff-part signoff-top checks

signoff-part: part-final
	signoff run signoff/ssu_part.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final signoff-part
	signoff run signoff/ssu_top.toml -j $(SIGNOFF_JOBS)

# The drop check reads the power of both sign-off runs
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
check-ir-top: signoff-top
endif
