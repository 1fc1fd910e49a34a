#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vactivity_tb.h"
#include "svdpi.h"
#include "verilated.h"
#include "verilated_saif_c.h"

namespace {
std::string saif_path;
bool open_asked = false;
bool close_asked = false;
}  // namespace

extern "C" void activity_window_open(const char* path) {
    saif_path = path;
    open_asked = true;
}

extern "C" void activity_window_close() { close_asked = true; }

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->traceEverOn(true);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vactivity_tb> top{new Vactivity_tb{context.get(), ""}};

    // TIME LOOP
    // Each time step is dumped once it has settled, with the window's own time, so the SAIF's duration and
    // state times are those of the window alone. Values before the window are never seen by the trace.
    VerilatedSaifC saif;
    uint64_t start = 0;
    bool tracing = false;
    bool written = false;
    while (!context->gotFinish()) {
        top->eval();
        if (open_asked && !tracing && !written) {
            top->trace(&saif, 99);
            saif.open(saif_path.c_str());
            start = context->time();
            tracing = true;
        }
        if (tracing) saif.dump(context->time() - start);
        if (close_asked && tracing) {
            saif.close();
            tracing = false;
            written = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    // A window that never closed leaves no SAIF, so a run cut short gives no activity file.
    if (tracing) {
        saif.close();
        std::remove(saif_path.c_str());
    }
    top->final();
    return 0;
}
