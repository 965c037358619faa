# Maringa-CEQ reference model

BUILD ?= ../build/model
CASES ?= ../tests/cases
CFLAGS ?= -O2 -std=c99 -Wall
PYTHON ?= python3

MODEL := $(BUILD)/ceq_model

all: $(MODEL)

$(MODEL): ceq_model.c
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ ceq_model.c

cases: $(MODEL)
	$(PYTHON) gen_case.py --model $(MODEL) --out $(CASES)

# Run both checks, and fail if either fails
check: $(MODEL)
	status=0; \
	$(PYTHON) check_model.py --model $(MODEL) --cases $(CASES) --build $(BUILD) || status=1; \
	$(PYTHON) check_covariance.py --model $(MODEL) --build $(BUILD) || status=1; \
	exit $$status

.PHONY: all cases check
