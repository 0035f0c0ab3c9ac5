#pragma once

#include <cstdarg>
#include <map>
#include <string>
#include <vector>

#include "link/frame.h"

namespace tb {

// Named checks. A check passes when it ran at least once and never failed.
class Checks {
public:
    void pass(const std::string& name);
    void fail(const std::string& name, const std::string& message);
    void expect(const std::string& name, bool ok, const std::string& message);
    int report() const;

private:
    struct Result {
        int passed = 0;
        int failed = 0;
        std::vector<std::string> messages;
    };
    std::map<std::string, Result> results_;
};

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

jc::link::Window delayed_window(const jc::link::FrameHeader& header, int lag, int amplitude);

}
