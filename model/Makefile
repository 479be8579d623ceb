BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wshadow
EVENTS ?= 10000

SOURCES := format.cpp geometry.cpp generator.cpp datapath.cpp cases.cpp efficiency.cpp delivery.cpp
OBJECTS := $(SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := jroi_model.h physics.h

.PHONY: all test efficiency load occupancy delivery clean

all: $(BUILD)/jroi_model

$(BUILD)/%.o: %.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/jroi_model: $(OBJECTS) $(BUILD)/main.o
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/test_model: $(OBJECTS) $(BUILD)/test_model.o
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(BUILD)/test_model
	$(BUILD)/test_model

# Full-length runs, outside CI. Only the 120-hit run carries the efficiency and lane targets.
efficiency: $(BUILD)/jroi_model
	$(BUILD)/jroi_model efficiency --hits 120 --events $(EVENTS) --seed 120 --target 0.99 --report $(BUILD)/efficiency-120.txt
	$(BUILD)/jroi_model efficiency --hits 140 --events $(EVENTS) --seed 140 --report $(BUILD)/efficiency-140.txt
	$(BUILD)/jroi_model efficiency --hits 188 --events $(EVENTS) --seed 188 --report $(BUILD)/efficiency-188.txt

# Lane load with the dense generator, outside CI. The 120-hit run, last, carries the efficiency and lane targets.
load: $(BUILD)/jroi_model
	$(BUILD)/jroi_model efficiency --generator dense --hits 140 --events $(EVENTS) --seed 1140 --report $(BUILD)/load-140.txt
	$(BUILD)/jroi_model efficiency --generator dense --hits 120 --events $(EVENTS) --seed 1120 --target 0.99 --report $(BUILD)/load-120.txt

# Hottest-bin occupancy with the dense generator at 140 hits, outside CI. It sets HIT_BITS.
occupancy: $(BUILD)/jroi_model
	$(BUILD)/jroi_model occupancy --hits 140 --events $(EVENTS) --seed 1140 --report $(BUILD)/occupancy-140.txt

# Records that the full-load stimulus loses with the design's latency at zero, outside CI.
delivery: $(BUILD)/jroi_model
	$(BUILD)/jroi_model delivery full_load_120 --seed 120
	$(BUILD)/jroi_model delivery full_load_140 --seed 140

clean:
	rm -f $(OBJECTS) $(BUILD)/main.o $(BUILD)/test_model.o $(BUILD)/jroi_model $(BUILD)/test_model
