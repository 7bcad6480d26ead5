# Hand-off views

HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_SCRATCH ?= build/scratch/handoff
HANDOFF_VIEWS := $(CHAN)/6_final.gds $(CHAN)/chan_cal.lef $(TOP)/6_final.gds $(TOP)/batur_cal.lef

.PHONY: handoff handoff-bad-input

# Copy or write every view of both levels, with the capture masks, check
# them and list them in MANIFEST.txt.
handoff: $(HANDOFF_VIEWS)
	python3 scripts/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT)
	"$${PYTHON_EXE:-python3}" scripts/outline_check.py --level chan_cal --lef $(CHAN)/chan_cal.lef \
		--def $(CHAN)/6_final.def
	"$${PYTHON_EXE:-python3}" scripts/outline_check.py --level batur_cal --lef $(TOP)/batur_cal.lef \
		--def $(TOP)/6_final.def

# Show that the hand-off stops on a missing view, and that the mask
# generator stops when the capture registers share the sample clock's tree
# and when a transfer register sits on the DCLK tree. The view is left out
# of a copy of the build made of links, and only a link is removed, so the
# build keeps every file.
handoff-bad-input: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_SCRATCH)
	mkdir -p $(HANDOFF_SCRATCH)/build/flow/chan_cal $(HANDOFF_SCRATCH)/build/flow/batur_cal
	cp -rs $(abspath $(CHAN))/. $(HANDOFF_SCRATCH)/build/flow/chan_cal/
	cp -rs $(abspath $(TOP))/. $(HANDOFF_SCRATCH)/build/flow/batur_cal/
	test -L $(HANDOFF_SCRATCH)/build/flow/chan_cal/views/chan_cal_typ.spef
	rm $(HANDOFF_SCRATCH)/build/flow/chan_cal/views/chan_cal_typ.spef
	! python3 scripts/handoff.py --build $(HANDOFF_SCRATCH)/build --out $(HANDOFF_SCRATCH)/out \
		>$(HANDOFF_SCRATCH)/missing_view.log
	grep "^FAIL handoff: missing chan_cal SPEF typ" $(HANDOFF_SCRATCH)/missing_view.log
	! python3 scripts/capture_masks.py --level chan_cal --netlist $(CHAN)/6_final.v \
		--output $(HANDOFF_SCRATCH)/no_crossing.txt --break capture-on-sample-clock >$(HANDOFF_SCRATCH)/no_crossing.log
	grep "^FAIL chan_cal: no endpoint between clock trees found" $(HANDOFF_SCRATCH)/no_crossing.log
	! python3 scripts/capture_masks.py --level chan_cal --netlist $(CHAN)/6_final.v \
		--output $(HANDOFF_SCRATCH)/unclassed.txt --break transfer-on-data-clock >$(HANDOFF_SCRATCH)/unclassed.log
	grep "^FAIL chan_cal: [0-9]* endpoints fit no class" $(HANDOFF_SCRATCH)/unclassed.log
