// Windowed activity of the workload run

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vtamworth_rms_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
  std::string name;
  uint64_t start;
  uint64_t end;
};

// Read a window edge in ns from a plusarg, and return it in the context's time unit (ps)
static uint64_t window_edge(VerilatedContext* context, const char* name) {
  const char* text = context->commandArgsPlusMatch(name);
  std::string prefix = std::string("+") + name + "=";
  if (text[0] == '\0' || std::string(text).rfind(prefix, 0) != 0) {
    std::fprintf(stderr, "idle_activity: missing +%s=NS\n", name);
    std::exit(2);
  }
  return static_cast<uint64_t>(std::atof(text + prefix.size()) * 1000.0 + 0.5);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vtamworth_rms_tb>(context.get());

  Window windows[2] = {
    {"busy", window_edge(context.get(), "busy_start_ns"), window_edge(context.get(), "busy_end_ns")},
    {"idle", window_edge(context.get(), "idle_start_ns"), window_edge(context.get(), "idle_end_ns")},
  };
  const char* folder = context->commandArgsPlusMatch("activity_dir");
  std::string out = folder[0] ? std::string(folder).substr(std::string("+activity_dir=").size()) : ".";

  // Trace one window at a time
  // Verilator counts a window's SAIF from time zero, so the file is corrected afterwards from the times printed here.
  std::unique_ptr<VerilatedSaifC> saif;
  int current = 0;
  while (!context->gotFinish()) {
    bench->eval();
    uint64_t now = context->time();
    if (!saif && current < 2 && now >= windows[current].start) {
      saif = std::make_unique<VerilatedSaifC>();
      bench->trace(saif.get(), 99);
      saif->open((out + "/" + windows[current].name + ".saif").c_str());
      std::printf("WINDOW %s open_ps %llu\n", windows[current].name.c_str(), static_cast<unsigned long long>(now));
    }
    if (saif) {
      saif->dump(now);
    }
    if (saif && now >= windows[current].end) {
      saif->close();
      saif.reset();
      std::printf("WINDOW %s close_ps %llu\n", windows[current].name.c_str(), static_cast<unsigned long long>(now));
      std::fflush(stdout);
      current++;
    }
    if (!bench->eventsPending()) {
      break;
    }
    context->time(bench->nextTimeSlot());
  }
  // Close the last window at the finish when the bench ends it there
  // The bench prints its edges to 0.1 ns, so at a period that is no whole number of 0.1 ns (833 ps) the printed end
  // can lie up to 50 ps after the finish.
  if (saif && windows[current].end - context->time() <= 50) {
    saif->close();
    saif.reset();
    std::printf("WINDOW %s close_ps %llu\n", windows[current].name.c_str(), static_cast<unsigned long long>(context->time()));
    current++;
  }
  if (saif) {
    saif->close();
    std::printf("WINDOW %s cut_ps %llu\n", windows[current].name.c_str(), static_cast<unsigned long long>(context->time()));
  }
  bench->final();
  return current == 2 ? 0 : 1;
}
