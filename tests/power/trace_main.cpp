#include <cstdio>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

struct Window {
  std::string path;
  double start_ns;
  double end_ns;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  // WINDOWS
  // One VCD for each +trace_window=PATH@START_NS:END_NS, so that a trace
  // holds only its window and stays small.
  std::vector<Window> windows;
  for (int index = 1; index < argc; index++) {
    const char* prefix = "+trace_window=";
    if (std::strncmp(argv[index], prefix, std::strlen(prefix)) != 0) continue;
    std::string text = argv[index] + std::strlen(prefix);
    size_t at = text.rfind('@');
    Window window;
    if (at == std::string::npos ||
        std::sscanf(text.c_str() + at + 1, "%lf:%lf", &window.start_ns, &window.end_ns) != 2 ||
        window.end_ns <= window.start_ns) {
      std::fprintf(stderr, "bad +trace_window=%s\n", text.c_str());
      return 2;
    }
    window.path = text.substr(0, at);
    windows.push_back(window);
  }

  auto top = std::make_unique<Vbench>(context.get());
#if VM_TRACE
  VerilatedVcdC trace;
  if (!windows.empty()) top->trace(&trace, 99);
#else
  if (!windows.empty()) {
    std::fprintf(stderr, "built without tracing\n");
    return 2;
  }
#endif

  // RUN
  // Time is counted in the precision of 1 ps.
  size_t next = 0;
  bool open = false;
  while (!context->gotFinish()) {
    top->eval();
#if VM_TRACE
    double now_ns = context->time() / 1000.0;
    if (open && now_ns >= windows[next].end_ns) {
      trace.dump(context->time());
      trace.close();
      std::printf("TRACE %s %.3f %.3f\n", windows[next].path.c_str(), windows[next].start_ns, now_ns);
      open = false;
      next++;
    }
    if (!open && next < windows.size() && now_ns >= windows[next].start_ns) {
      trace.open(windows[next].path.c_str());
      open = true;
    }
    if (open) trace.dump(context->time());
#endif
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
#if VM_TRACE
  if (open) {
    trace.close();
    std::printf("TRACE %s %.3f cut at the end of the run\n", windows[next].path.c_str(), windows[next].start_ns);
  }
#endif
  top->final();
  return 0;
}
