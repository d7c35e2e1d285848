// =============================================================================
// saif_main.cpp    Bench driver writing the run's activity as SAIF
// =============================================================================

#include <cstdint>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// The value of +NAME=VALUE as a number, or the default without it
static double number_arg(VerilatedContext& context, const char* name, double fallback) {
    const std::string found = context.commandArgsPlusMatch(name);
    if (found.empty()) {
        return fallback;
    }
    return std::stod(found.substr(std::string(name).size() + 1));
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> bench{new Vbench{context.get()}};

    // +saif=FILE names the activity file
    std::string path = context->commandArgsPlusMatch("saif=");
    if (path.empty()) {
        VL_PRINTF("BENCH FAIL no +saif=FILE given\n");
        return 2;
    }
    path = path.substr(std::string("+saif=").size());
    // +saif_from_ns=T and +saif_to_ns=T bound the traced window; by default
    // the whole run is traced. The file's times count from the window's
    // start, so that its duration and the time that each net spends at 0
    // and at 1 cover the window alone.
    const double from_ns = number_arg(*context, "saif_from_ns=", 0.0);
    const double to_ns = number_arg(*context, "saif_to_ns=", -1.0);
    if (from_ns < 0.0 || (to_ns >= 0.0 && to_ns <= from_ns)) {
        VL_PRINTF("BENCH FAIL the traced window %g to %g ns is empty\n", from_ns, to_ns);
        return 2;
    }
    // The bench's time unit is 1 ps (timescale 1ns/1ps)
    const uint64_t from = static_cast<uint64_t>(from_ns * 1000.0 + 0.5);
    const uint64_t to = to_ns < 0.0 ? UINT64_MAX : static_cast<uint64_t>(to_ns * 1000.0 + 0.5);

    VerilatedSaifC trace;
    bench->trace(&trace, 99);
    bool open = false;
    bool closed = false;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!open && !closed && now >= from) {
            trace.open(path.c_str());
            open = true;
        }
        if (open && now >= to) {
            trace.dump(to - from);
            trace.close();
            open = false;
            closed = true;
        }
        if (open) {
            trace.dump(now - from);
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    if (open) {
        trace.close();
    } else if (!closed) {
        VL_PRINTF("BENCH FAIL the run ended before the traced window began\n");
        return 2;
    }
    return context->gotFinish() ? 0 : 3;
}
