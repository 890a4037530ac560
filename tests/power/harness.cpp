#include <verilated.h>
#include <verilated_vcd_c.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vbench.h"

struct Window {
    std::string path;
    double begin_ns;
    double end_ns;
    uint64_t begin;
    uint64_t end;
};

static bool parse_window(const char* text, Window& window) {
    const char* first = std::strchr(text, ',');
    const char* second = first ? std::strchr(first + 1, ',') : nullptr;
    if (!first || !second) return false;
    window.path.assign(text, first - text);
    char* stop = nullptr;
    window.begin_ns = std::strtod(first + 1, &stop);
    if (stop != second) return false;
    window.end_ns = std::strtod(second + 1, &stop);
    if (*stop != '\0') return false;
    return !window.path.empty() && window.end_ns > window.begin_ns && window.begin_ns >= 0;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    // WINDOWS (+vcd_window=FILE,BEGIN_NS,END_NS)
    std::vector<Window> windows;
    const char* prefix = "+vcd_window=";
    for (int i = 1; i < argc; ++i) {
        if (std::strncmp(argv[i], prefix, std::strlen(prefix)) != 0) continue;
        Window window;
        if (!parse_window(argv[i] + std::strlen(prefix), window)) {
            std::fprintf(stderr, "harness: bad window %s\n", argv[i]);
            return 2;
        }
        windows.push_back(window);
    }
    std::sort(windows.begin(), windows.end(),
              [](const Window& a, const Window& b) { return a.begin_ns < b.begin_ns; });
    for (size_t i = 1; i < windows.size(); ++i) {
        if (windows[i].begin_ns < windows[i - 1].end_ns) {
            std::fprintf(stderr, "harness: windows %s and %s overlap\n", windows[i - 1].path.c_str(),
                         windows[i].path.c_str());
            return 2;
        }
    }

    const auto top = std::make_unique<Vbench>(context.get());
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    for (Window& window : windows) {
        window.begin = static_cast<uint64_t>(std::llround(window.begin_ns * ticks_per_ns));
        window.end = static_cast<uint64_t>(std::llround(window.end_ns * ticks_per_ns));
    }

    // SIMULATION
    // Each file starts with the full state at its begin and ends with a time
    // stamp at its end, because read_vcd divides the toggles by the span of
    // the file's time stamps.
    const auto trace = std::make_unique<VerilatedVcdC>();
    bool traced = false;
    bool open = false;
    uint64_t last_dump = 0;
    size_t next = 0;
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (!open && next < windows.size() && now >= windows[next].begin) {
            if (!traced) {
                top->trace(trace.get(), 99);
                trace->dumpvars(2, "TOP.cimbalom_tb.dut");
                traced = true;
            }
            trace->open(windows[next].path.c_str());
            trace->dump(windows[next].begin);
            last_dump = windows[next].begin;
            open = true;
        }

        top->eval();
        if (open && now > last_dump) {
            trace->dump(now);
            last_dump = now;
        }

        if (!top->eventsPending()) break;
        const uint64_t later = top->nextTimeSlot();
        if (open && later > windows[next].end) {
            if (windows[next].end > last_dump) trace->dump(windows[next].end);
            trace->close();
            std::printf("harness: wrote %s from %.3f to %.3f ns\n", windows[next].path.c_str(),
                        windows[next].begin_ns, windows[next].end_ns);
            open = false;
            ++next;
        }
        context->time(later);
    }
    top->final();

    // A window that the run did not reach would give a short file
    if (open) trace->close();
    if (next < windows.size()) {
        std::fprintf(stderr, "harness: the run ended at %.3f ns, before window %s ended\n",
                     context->time() / ticks_per_ns, windows[next].path.c_str());
        return 3;
    }
    return 0;
}
