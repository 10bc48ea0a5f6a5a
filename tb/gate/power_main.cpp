#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    std::string match = context->commandArgsPlusMatch(name);
    const size_t equals = match.find('=');
    return equals == std::string::npos ? std::string() : match.substr(equals + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    // activity from time zero to +saif_until_ns
    const std::string saif_file = plusarg(context.get(), "saif=");
    const std::string until_text = plusarg(context.get(), "saif_until_ns=");
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t until = 0;
    if (!saif_file.empty()) {
        if (until_text.empty()) {
            std::fprintf(stderr, "%%Error: +saif needs +saif_until_ns\n");
            return 2;
        }
        const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
        until = static_cast<uint64_t>(std::llround(std::atof(until_text.c_str()) * ticks_per_ns));
        saif = std::make_unique<VerilatedSaifC>();
        bench->trace(saif.get(), 99);
        saif->open(saif_file.c_str());
    }

    while (!context->gotFinish()) {
        bench->eval();
        if (saif && context->time() <= until) saif->dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();

        // the window closes on the state held at its end
        if (saif && next > until) {
            if (context->time() < until) saif->dump(until);
            saif->close();
            saif.reset();
        }
        context->time(next);
    }
    bench->final();

    if (saif) {
        std::fprintf(stderr, "%%Error: the run ended before the SAIF window closed\n");
        return 3;
    }
    return 0;
}
