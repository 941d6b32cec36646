#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <thread>

#include "analysis.h"
#include "engine.h"
#include "search.h"

static double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

struct Options {
  std::string model, out;
  int threads = 1;
  uint64_t seed = 1;
  int random_blocks = 400;
  int limit = 100;
  int free_limit = 200;
  bool analysis_only = false;
  int debug_fault = -1;
  std::string ports;
};

static Options parse(int argc, char **argv) {
  Options options;
  for (int index = 1; index < argc; index++) {
    std::string arg = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc) throw std::runtime_error("missing value of " + arg);
      return argv[++index];
    };
    if (arg == "--model") options.model = value();
    else if (arg == "--out") options.out = value();
    else if (arg == "--threads") options.threads = std::stoi(value());
    else if (arg == "--seed") options.seed = std::stoull(value());
    else if (arg == "--random-blocks") options.random_blocks = std::stoi(value());
    else if (arg == "--backtracks") options.limit = std::stoi(value());
    else if (arg == "--proof-backtracks") options.free_limit = std::stoi(value());
    else if (arg == "--analysis") options.analysis_only = true;
    else if (arg == "--debug-fault") options.debug_fault = std::stoi(value());
    else if (arg == "--ports") options.ports = value();
    else throw std::runtime_error("unknown option " + arg);
  }
  if (options.model.empty() || options.out.empty()) throw std::runtime_error("--model and --out are required");
  return options;
}

int main(int argc, char **argv) {
  try {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Options options = parse(argc, argv);
    auto start = std::chrono::steady_clock::now();
    Model model;
    load_model(model, options.model);
    if (!options.ports.empty() && options.ports != model.ports_mode)
      throw std::runtime_error("--ports " + options.ports + " on a model written with the ports " + model.ports_mode);
    build_graph(model);
    FaultList faults;
    collapse(model, faults);
    std::printf("model: %zu cells, %zu nets, %zu nodes, %d faults, %zu collapsed\n", model.cell_names.size(),
                model.net_names.size(), model.nodes.size(), faults.count, faults.classes.size());

    Engine engine(model);
    engine.threads = options.threads;
    engine.seed = options.seed;
    for (const std::vector<int> &chain : model.chains) {
      int flops = 0;
      for (int cell : chain) flops += model.type_of(cell).kind == SDFF;
      engine.shifts = std::max(engine.shifts, flops);
    }
    for (int chain = 0; chain < (int)model.chains.size(); chain++)
      engine.scan_out_pin.push_back(model.ports[model.port_index("scan_out[" + std::to_string(chain) + "]")].pin);
    engine.setup_ports();
    engine.setup_shift();
    engine.good_shift();
    engine.setup_capture();
    std::printf("shift: %d shifts a load, settled in %.1f s\n", engine.shifts, seconds_since(start));
    if (engine.ports_controlled)
      std::printf("ports controlled: %zu pattern inputs, %zu strobed outputs\n", engine.pattern_inputs.size(),
                  engine.strobed_outputs.size());

    if (options.debug_fault >= 0) {
      for (int free = 0; free < 2; free++)
        for (int clock = 0; clock < 2; clock++) {
          Search search(engine, free == 1, options.limit);
          search.verbose = true;
          Search::Result result = search.run(options.debug_fault, clock);
          std::printf("fault %d (%s %s sa%d) free %d clock %d: result %d after %ld backtracks\n", options.debug_fault,
                      model.pin_instance(options.debug_fault / 2).c_str(), model.pin_name(options.debug_fault / 2).c_str(),
                      options.debug_fault % 2, free, clock, (int)result, search.backtracks);
        }
      return 0;
    }
    Analysis analysis(engine, faults);
    analysis.run();
    analysis.write(options.out + "/analysis.txt");
    std::printf("analysis done in %.1f s\n", seconds_since(start));
    if (options.analysis_only) return 0;

    Generator generator(engine, faults, analysis, options.limit, options.free_limit, options.random_blocks);
    generator.run();
    generator.write(options.out);
    std::printf("done in %.1f s with %d threads\n", seconds_since(start), options.threads);
    return 0;
  } catch (const std::exception &error) {
    std::fprintf(stderr, "error: %s\n", error.what());
    return 1;
  }
}
