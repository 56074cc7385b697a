RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
BUILD ?= ../../build/model/murphi
CFLAGS = -std=gnu11 -O2 -mcx16
RUMURFLAGS = --threads $(THREADS) --deadlock-detection off --pack-state off

MODELS = tracker_messages tracker_bank

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the log is kept only for a clean run, so a failed model fails again
$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@.run 2>&1; status=$$?; tail -n 4 $@.run; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.run; then mv $@.run $@; else exit 1; fi

clean:
	rm -rf $(BUILD)
