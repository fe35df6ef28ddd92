# Build settings for mta
BLOCK := mta
NUM_CORES := 8
BLOCK_CONSTRAINTS := $(wildcard constraints/mta_*.sdc)
